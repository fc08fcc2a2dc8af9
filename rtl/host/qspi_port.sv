// QSPI register port

module qspi_port
  import policer_pkg::*;
#(
  parameter bit GOLDEN = 1'b0
) (
  // The shift logic also samples power-on reset as data (see below).
  /* verilator lint_off SYNCASYNCNET */
  input  logic        por,
  /* verilator lint_on SYNCASYNCNET */

  // host pins
  input  logic        qspi_sclk,
  input  logic        qspi_cs_n,
  inout  wire  [3:0]  qspi_io,

  // core side
  input  logic        clk,
  input  logic        rst,

  // status, synchronised here
  input  logic [1:0]  link_state,
  input  logic        plls_locked,
  input  logic        sdram_a_init_done,
  input  logic        sdram_b_init_done,

  // core state
  input  logic [63:0] cycle_count,
  input  logic        table_valid,
  input  logic        init_busy,
  input  logic        core_reset_busy,
  input  logic        core_reset_forced,
  input  logic        ecc_uncorrectable,
  input  logic [22:0] sweep_index,
  input  logic [31:0] sweep_passes,

  // control
  output logic        sdram_reset_request,
  output logic        tx_reset_request,
  output logic        retrain,
  output logic        core_reset_request,
  output logic        init_start,
  output logic        mark_valid,
  output logic [22:0] init_committed,
  output logic [22:0] init_peak,
  output logic [9:0]  init_profile,
  output logic [22:0] init_first,
  output logic [23:0] init_count,
  output logic        irq,

  // profile writes
  output logic        prof_wr_en,
  output logic [9:0]  prof_wr_addr,
  output profile_t    prof_wr_data,

  // statistics reads
  output logic        stat_rd_en,
  output logic [7:0]  stat_rd_address,
  output logic        stat_rd_done,
  output logic [7:0]  stat_rd_done_address,
  input  logic        stat_rd_valid,
  input  logic [63:0] stat_rd_data,

  // flash window, which decodes its own addresses
  output logic        flash_write_en,
  output logic [15:0] flash_write_address,
  output logic [31:0] flash_write_data,
  output logic        flash_read_en,
  output logic [15:0] flash_read_address,
  input  logic [31:0] flash_read_data
);

  localparam logic [7:0] CMD_WRITE_REG = 8'h02;
  localparam logic [7:0] CMD_READ_REG  = 8'h0B;

  localparam logic [15:0] ADDR_ID             = 16'h0000;
  localparam logic [15:0] ADDR_VERSION        = 16'h0001;
  localparam logic [15:0] ADDR_STATUS         = 16'h0002;
  localparam logic [15:0] ADDR_CONTROL        = 16'h0003;
  localparam logic [15:0] ADDR_TIME_LOW       = 16'h0004;
  localparam logic [15:0] ADDR_TIME_HIGH      = 16'h0005;
  localparam logic [15:0] ADDR_IRQ_STATUS     = 16'h0006;
  localparam logic [15:0] ADDR_IRQ_ENABLE     = 16'h0007;
  localparam logic [15:0] ADDR_INIT_COMMITTED = 16'h0008;
  localparam logic [15:0] ADDR_INIT_PEAK      = 16'h0009;
  localparam logic [15:0] ADDR_INIT_PROFILE   = 16'h000A;
  localparam logic [15:0] ADDR_INIT_FIRST     = 16'h000B;
  localparam logic [15:0] ADDR_INIT_COUNT     = 16'h000C;
  localparam logic [15:0] ADDR_INDEX          = 16'h0010;
  localparam logic [15:0] ADDR_CIR            = 16'h0011;
  localparam logic [15:0] ADDR_PIR            = 16'h0012;
  localparam logic [15:0] ADDR_CBS            = 16'h0013;
  localparam logic [15:0] ADDR_PBS            = 16'h0014;
  localparam logic [15:0] ADDR_COMMIT         = 16'h0015;
  localparam logic [15:0] ADDR_SWEEP_PASSES   = 16'h0150;
  localparam logic [15:0] ADDR_SWEEP_INDEX    = 16'h0151;

  localparam logic [31:0] ID_VALUE      = 32'h504F_4C43;
  localparam logic [31:0] VERSION_VALUE = 32'h0001_0000;
  localparam logic [23:0] WHOLE_TABLE   = 24'h80_0000;

  // Host clock domain. The shift logic is cleared while CS# is high and released when CS# falls,
  // before the first SCLK edge, because SCLK only runs inside a transfer.

  logic [5:0]  edges;
  logic [7:0]  command;
  logic [15:0] address;
  logic [27:0] shift_in;
  logic [2:0]  nibble;
  logic        ignore;

  logic        in_data;
  assign in_data = edges >= 6'd6;

  // A transfer that meets power-on reset at any edge posts nothing, so the toggles below leave
  // their reset with their input equal to their reset value. Power-on reset lasts far longer than
  // an SCLK period, so a sample caught as it asserts settles long before it is used.
  always_ff @(posedge qspi_sclk or posedge qspi_cs_n) begin
    if (qspi_cs_n) begin
      edges    <= '0;
      command  <= '0;
      address  <= '0;
      shift_in <= '0;
      nibble   <= '0;
      ignore   <= 1'b0;
    end else begin
      if (!(&edges)) edges <= edges + 1'b1;
      if (por)       ignore <= 1'b1;

      // command and address phases
      if (edges < 6'd2)      command <= {command[3:0], qspi_io};
      else if (edges < 6'd6) address <= {address[11:0], qspi_io};

      // data phase
      if (in_data) begin
        shift_in <= {shift_in[23:0], qspi_io};
        nibble   <= nibble + 1'b1;
        if (nibble == 3'd7) address <= address + 1'b1;
      end
    end
  end

  // The crossings below carry no acknowledge. Each holding register changes at most once per
  // eight SCLK periods (160 ns at 50 MHz), and the core side takes it within four core cycles.
  logic        write_toggle;
  logic [15:0] write_address;
  logic [31:0] write_data;
  logic        read_toggle;
  logic [15:0] read_address;
  logic        done_toggle;

  logic        reading;
  logic        write_done;
  logic        read_start;
  logic        read_next;
  logic        word_read;

  assign reading    = !ignore && command == CMD_READ_REG;
  assign write_done = !ignore && in_data && command == CMD_WRITE_REG && nibble == 3'd7;
  assign read_start = reading && edges == 6'd5;
  assign read_next  = reading && edges >= 6'd10 && nibble == 3'd7;
  assign word_read  = reading && edges >= 6'd10 && nibble == 3'd3;

  // post the finished write word
  always_ff @(posedge qspi_sclk or posedge por) begin
    if (por) write_toggle <= 1'b0;
    else if (write_done) write_toggle <= ~write_toggle;
  end

  always_ff @(posedge qspi_sclk) begin
    if (write_done) begin
      write_address <= address;
      write_data    <= {shift_in, qspi_io};
    end
  end

  // request the next read word
  // The first request leaves at the last address edge and each later one at the fourth edge of the
  // word before, so every word has 4.5 SCLK periods (90 ns at 50 MHz) to reach the holding register.
  always_ff @(posedge qspi_sclk or posedge por) begin
    if (por) read_toggle <= 1'b0;
    else if (read_start || read_next) read_toggle <= ~read_toggle;
  end

  always_ff @(posedge qspi_sclk) begin
    if (read_start)     read_address <= {address[11:0], qspi_io};
    else if (read_next) read_address <= read_address + 1'b1;
  end

  // report each word whose last nibble the host has sampled
  always_ff @(posedge qspi_sclk or posedge por) begin
    if (por) done_toggle <= 1'b0;
    else if (word_read) done_toggle <= ~done_toggle;
  end

  // drive read data on the falling edge
  logic [31:0] read_value;
  logic [31:0] shift_out;
  logic        drive;

  always_ff @(negedge qspi_sclk or posedge qspi_cs_n) begin
    if (qspi_cs_n) begin
      shift_out <= '0;
      drive     <= 1'b0;
    end else if (command == CMD_READ_REG && edges >= 6'd10) begin
      drive <= !ignore;
      if (nibble == 3'd4) shift_out <= read_value;
      else                shift_out <= {shift_out[27:0], 4'h0};
    end
  end

  assign qspi_io = drive ? shift_out[31:28] : 4'bz;

  // core side crossings
  logic core_por;
  logic write_seen, write_synced;
  logic read_seen, read_synced;
  logic done_seen, done_synced;
  logic write_event, read_event, done_event;

  reset_sync u_por_sync (.clk(clk), .rst_in(por), .rst_out(core_por));

  sync_bits u_write_sync (.clk(clk), .d(write_toggle), .q(write_synced));
  sync_bits u_read_sync  (.clk(clk), .d(read_toggle),  .q(read_synced));
  sync_bits u_done_sync  (.clk(clk), .d(done_toggle),  .q(done_synced));

  // A synchronous reset tracks the toggles, so no stale transfer is taken after a core reset.
  always_ff @(posedge clk) begin
    write_seen <= write_synced;
    read_seen  <= read_synced;
    done_seen  <= done_synced;
  end

  assign write_event = !rst && write_synced != write_seen;
  assign read_event  = !rst && read_synced != read_seen;
  assign done_event  = !rst && done_synced != done_seen;

  // status inputs from other domains
  logic [1:0] link_state_core;
  logic [2:0] ready_core;

  sync_bits #(.WIDTH(2)) u_link_sync  (.clk(clk), .d(link_state), .q(link_state_core));
  sync_bits #(.WIDTH(3)) u_ready_sync (.clk(clk), .d({sdram_b_init_done, sdram_a_init_done, plls_locked}), .q(ready_core));

  // image marker
  // GOLDEN reaches the logic only through this kept LUT, so the golden image's configuration
  // differs from the primary's in its INIT alone, and the release flow patches that word into
  // the routed primary instead of placing and routing the golden image again.
  logic golden_image;

  (* keep *) LUT4 #(.INIT(GOLDEN ? 16'hFFFF : 16'h0000)) u_image_mark (
    .A(1'b0), .B(1'b0), .C(1'b0), .D(1'b0), .Z(golden_image)
  );

  logic [31:0] status;

  assign status = {22'd0, core_reset_forced, core_reset_busy, init_busy, table_valid, ready_core[2:1],
                   ready_core[0], golden_image, link_state_core};

  // registers
  // Only the lowest of the CONTROL bits 3, 4 and 5 in one write acts.
  logic [1:0] control;
  logic [4:0] irq_enable;
  logic [9:0] profile_index;
  profile_t   profile;
  logic       clear_irq;

  always_ff @(posedge clk) begin
    retrain            <= 1'b0;
    core_reset_request <= 1'b0;
    init_start         <= 1'b0;
    mark_valid         <= 1'b0;
    prof_wr_en         <= 1'b0;
    if (core_por) begin
      control        <= '0;
      irq_enable     <= '0;
      init_committed <= '0;
      init_peak      <= '0;
      init_profile   <= '0;
      init_first     <= '0;
      init_count     <= WHOLE_TABLE;
      profile_index  <= '0;
      profile        <= '0;
    end else if (write_event) begin
      case (write_address)
        ADDR_CONTROL: begin
          control            <= write_data[1:0];
          retrain            <= write_data[2];
          core_reset_request <= write_data[3] && !init_busy;
          init_start         <= write_data[4] && !write_data[3] && !init_busy && !core_reset_busy;
          mark_valid         <= write_data[5] && write_data[4:3] == 2'b00 && !init_busy && !core_reset_busy;
        end
        ADDR_IRQ_ENABLE:     irq_enable     <= write_data[4:0];
        ADDR_INIT_COMMITTED: init_committed <= write_data[22:0];
        ADDR_INIT_PEAK:      init_peak      <= write_data[22:0];
        ADDR_INIT_PROFILE:   init_profile   <= write_data[9:0];
        ADDR_INIT_FIRST:     init_first     <= write_data[22:0];
        ADDR_INIT_COUNT:     init_count     <= write_data[23:0];
        ADDR_INDEX:          profile_index  <= write_data[9:0];
        ADDR_CIR:            profile.cir    <= write_data;
        ADDR_PIR:            profile.pir    <= write_data;
        ADDR_CBS: begin
          profile.cbs  <= write_data[22:0];
          profile.mode <= write_data[25:24];
        end
        ADDR_PBS:    profile.pbs <= write_data[22:0];
        ADDR_COMMIT: prof_wr_en <= 1'b1;
        default: ;
      endcase
    end
  end

  assign clear_irq           = write_event && write_address == ADDR_IRQ_STATUS;
  assign sdram_reset_request = control[0];
  assign tx_reset_request    = control[1];
  assign prof_wr_addr        = profile_index;
  assign prof_wr_data        = profile;

  // interrupt sources
  logic [1:0] link_state_before;
  logic [2:1] ready_before;
  logic       init_busy_before, forced_before;
  logic [4:0] irq_events, irq_status;

  always_ff @(posedge clk) begin
    link_state_before <= link_state_core;
    ready_before      <= ready_core[2:1];
    init_busy_before  <= init_busy;
    forced_before     <= core_reset_forced;
  end

  assign irq_events = {|(ready_core[2:1] & ~ready_before),
                       init_busy_before && !init_busy,
                       core_reset_forced && !forced_before,
                       ecc_uncorrectable,
                       link_state_core != link_state_before};

  // An event in the cycle of a clear keeps its bit set.
  always_ff @(posedge clk) begin
    if (core_por) begin
      irq_status <= '0;
      irq        <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~(clear_irq ? write_data[4:0] : 5'd0)) | irq_events;
      irq        <= |(irq_status & irq_enable);
    end
  end

  // flash window
  assign flash_write_en      = write_event;
  assign flash_write_address = write_address;
  assign flash_write_data    = write_data;
  assign flash_read_en       = read_event;
  assign flash_read_address  = read_address;

  // statistics
  // A peak restarts only when its word has been read to the end. The request for the next word
  // leaves before that, so the word read is the one requested before the latest.
  logic [15:0] request_address, previous_address;
  logic        to_stats;

  assign to_stats        = read_address[15:8] == 8'h01 && read_address != ADDR_SWEEP_PASSES
                           && read_address != ADDR_SWEEP_INDEX;
  assign stat_rd_en      = read_event && to_stats;
  assign stat_rd_address = read_address[7:0];

  always_ff @(posedge clk) begin
    if (core_por) begin
      previous_address <= '0;
      request_address  <= '0;
    end else if (read_event) begin
      previous_address <= request_address;
      request_address  <= read_address;
    end
  end

  always_ff @(posedge clk) begin
    stat_rd_done         <= done_event && previous_address[15:8] == 8'h01;
    stat_rd_done_address <= previous_address[7:0];
  end

  // read holding register
  // A low word of TIME or of a counter captures its high word. The high word returns the capture
  // only while the last low word captured was of the same register, so reads of other counters in
  // between cannot pair two values.
  logic [31:0] local_value;
  logic [31:0] high_capture;
  logic [15:0] high_owner;
  logic        to_flash, from_flash, from_stats;
  logic        counter_pair;

  assign to_flash = read_address[15:7] == '0 && read_address[6:5] != 2'b00;

  always_comb begin
    case (read_address)
      ADDR_ID:             local_value = ID_VALUE;
      ADDR_VERSION:        local_value = VERSION_VALUE;
      ADDR_STATUS:         local_value = status;
      ADDR_CONTROL:        local_value = {30'd0, control};
      ADDR_TIME_LOW:       local_value = cycle_count[31:0];
      ADDR_TIME_HIGH:      local_value = high_owner == ADDR_TIME_LOW ? high_capture : cycle_count[63:32];
      ADDR_IRQ_STATUS:     local_value = {27'd0, irq_status};
      ADDR_IRQ_ENABLE:     local_value = {27'd0, irq_enable};
      ADDR_INIT_COMMITTED: local_value = {9'd0, init_committed};
      ADDR_INIT_PEAK:      local_value = {9'd0, init_peak};
      ADDR_INIT_PROFILE:   local_value = {22'd0, init_profile};
      ADDR_INIT_FIRST:     local_value = {9'd0, init_first};
      ADDR_INIT_COUNT:     local_value = {8'd0, init_count};
      ADDR_INDEX:          local_value = {22'd0, profile_index};
      ADDR_CIR:            local_value = profile.cir;
      ADDR_PIR:            local_value = profile.pir;
      ADDR_CBS:            local_value = {6'd0, profile.mode, 1'b0, profile.cbs};
      ADDR_PBS:            local_value = {9'd0, profile.pbs};
      ADDR_SWEEP_PASSES:   local_value = sweep_passes;
      ADDR_SWEEP_INDEX:    local_value = {9'd0, sweep_index};
      default:             local_value = '0;
    endcase
  end

  // Counters below 0x0160 are pairs of a low and a high word. The peaks above them are single words.
  assign counter_pair = request_address[15:8] == 8'h01 && request_address[7:5] < 3'd3;

  always_ff @(posedge clk) begin
    from_flash <= read_event && to_flash;
    if (read_event) from_stats <= to_stats;
    else if (stat_rd_valid) from_stats <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (core_por) begin
      high_owner <= '1;
    end else if (read_event && !to_stats && !to_flash) begin
      read_value <= local_value;
      if (read_address == ADDR_TIME_LOW) begin
        high_capture <= cycle_count[63:32];
        high_owner   <= ADDR_TIME_LOW;
      end
    end else if (from_flash) begin
      read_value <= flash_read_data;
    end else if (stat_rd_valid && from_stats) begin
      if (!counter_pair) begin
        read_value <= stat_rd_data[31:0];
      end else if (!request_address[0]) begin
        read_value   <= stat_rd_data[31:0];
        high_capture <= stat_rd_data[63:32];
        high_owner   <= request_address;
      end else begin
        read_value <= high_owner == {request_address[15:1], 1'b0} ? high_capture : stat_rd_data[63:32];
      end
    end
  end

endmodule
