// Policer top level

module policer_top
  import policer_pkg::*;
#(
  parameter bit GOLDEN = 1'b0
) (
  // board clock and reset
  input  logic        osc_25m,
  input  logic        rst_n,
  output logic        irq_n,

  // receive link
  input  logic        rx_clk_p,
  input  logic [15:0] rx_data_p,

  // result link
  output logic        tx_clk_p,
  output logic [7:0]  tx_data_p,

  // SDRAM channel A
  output logic        sda_clk,
  output logic        sda_cke,
  output logic        sda_cs_n,
  output logic        sda_ras_n,
  output logic        sda_cas_n,
  output logic        sda_we_n,
  output logic [1:0]  sda_ba,
  output logic [12:0] sda_a,
  output logic [3:0]  sda_dqm,
  inout  wire  [31:0] sda_dq,

  // SDRAM channel B
  output logic        sdb_clk,
  output logic        sdb_cke,
  output logic        sdb_cs_n,
  output logic        sdb_ras_n,
  output logic        sdb_cas_n,
  output logic        sdb_we_n,
  output logic [1:0]  sdb_ba,
  output logic [12:0] sdb_a,
  output logic [3:0]  sdb_dqm,
  inout  wire  [31:0] sdb_dq,

  // host port
  input  logic        qspi_sclk,
  input  logic        qspi_cs_n,
  inout  wire  [3:0]  qspi_io,

  // configuration flash
  output logic        flash_cs_n,
  inout  wire  [3:0]  flash_io
);

  // clocks and resets
  logic core_clk, sdram_clk, sdram_clk_shifted, tx_eclk, tx_clk;
  logic por, sdram_rst, tx_rst;
  logic plls_locked;

  // The testbench watches this copy of the core reset, and no unit takes it.
  /* verilator lint_off UNUSEDSIGNAL */
  logic core_rst;
  /* verilator lint_on UNUSEDSIGNAL */

  // one core reset for each lane and for each other unit on core_clk
  localparam int RST_RX      = LANES;
  localparam int RST_CORE    = LANES + 1;
  localparam int RST_SDRAM_A = LANES + 2;
  localparam int RST_SDRAM_B = LANES + 3;
  localparam int RST_STATS   = LANES + 4;
  localparam int RST_FLASH   = LANES + 5;
  localparam int RST_QSPI    = LANES + 6;
  localparam int CORE_RESETS = LANES + 7;

  logic [CORE_RESETS-1:0] core_rst_copy;
  logic sdram_reset_request, tx_reset_request, core_reset_hold;

  clock_reset #(.CORE_RESETS(CORE_RESETS)) u_clock_reset (
    .osc_25m             (osc_25m),
    .rst_n               (rst_n),
    .sdram_reset_request (sdram_reset_request),
    .tx_reset_request    (tx_reset_request),
    .core_reset_hold     (core_reset_hold),
    .tx_clk              (tx_clk),
    .core_clk            (core_clk),
    .sdram_clk           (sdram_clk),
    .sdram_clk_shifted   (sdram_clk_shifted),
    .tx_eclk             (tx_eclk),
    .plls_locked         (plls_locked),
    .por                 (por),
    .core_rst            (core_rst),
    .core_rst_copy       (core_rst_copy),
    .sdram_rst           (sdram_rst),
    .tx_rst              (tx_rst)
  );

  // receive link
  logic [1:0]    rd_valid;
  rx_fifo_word_t rd_word [2];
  logic [1:0]    rd_pop;
  logic [15:0]   tx_taken, tx_rx_accepted_seq, tx_result_ack;
  logic          tx_result_gap, tx_ack_update;
  logic [1:0]    tx_link_state;
  logic          tx_drop_valid, tx_drop_ready;
  logic [15:0]   tx_drop_first, tx_drop_last;
  logic          retrain;
  logic [1:0]    link_state;

  logic [15:0]   crc_errors, framing_errors, dropped_frames, duplicate_frames;
  logic [15:0]   error_storms, clock_losses, resent_frames;
  // The receive clock keeps the name rx_clk here, because the packing and timing reports find
  // clock nets by name.
  logic          rx_clk, rx_stat_training, rx_stat_accepted;
  logic          tx_frame_sent, tx_ack_timeout;
  logic [2:0]    rx_stat_type;
  logic [4:0]    rx_stat_count;

  // No counter of the interface needs the resend window's fill.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]    outstanding_frames;
  /* verilator lint_on UNUSEDSIGNAL */

  rx_link u_rx_link (
    .rx_clk_p           (rx_clk_p),
    .rx_data_p          (rx_data_p),
    .por                (por),
    .core_clk           (core_clk),
    .core_rst           (core_rst_copy[RST_RX]),
    .rd_valid           (rd_valid),
    .rd_word            (rd_word),
    .rd_pop             (rd_pop),
    .tx_clk             (tx_clk),
    .tx_taken           (tx_taken),
    .tx_rx_accepted_seq (tx_rx_accepted_seq),
    .tx_result_ack      (tx_result_ack),
    .tx_result_gap      (tx_result_gap),
    .tx_ack_update      (tx_ack_update),
    .tx_link_state      (tx_link_state),
    .tx_drop_valid      (tx_drop_valid),
    .tx_drop_ready      (tx_drop_ready),
    .tx_drop_first      (tx_drop_first),
    .tx_drop_last       (tx_drop_last),
    .retrain            (retrain),
    .link_state         (link_state),
    .crc_errors         (crc_errors),
    .framing_errors     (framing_errors),
    .dropped_frames     (dropped_frames),
    .duplicate_frames   (duplicate_frames),
    .error_storms       (error_storms),
    .clock_losses       (clock_losses),
    .stat_clk           (rx_clk),
    .stat_training      (rx_stat_training),
    .stat_accepted      (rx_stat_accepted),
    .stat_type          (rx_stat_type),
    .stat_count         (rx_stat_count)
  );

  // result link
  logic [1:0]   res_valid;
  logic         res_ready;
  result_word_t res_word [2];

  tx_link u_tx_link (
    .tx_eclk            (tx_eclk),
    .por                (por),
    .tx_rst             (tx_rst),
    .tx_clk             (tx_clk),
    .tx_clk_p           (tx_clk_p),
    .tx_data_p          (tx_data_p),
    .core_clk           (core_clk),
    .res_valid          (res_valid),
    .res_ready          (res_ready),
    .res_word           (res_word),
    .tx_taken           (tx_taken),
    .tx_rx_accepted_seq (tx_rx_accepted_seq),
    .tx_result_ack      (tx_result_ack),
    .tx_result_gap      (tx_result_gap),
    .tx_ack_update      (tx_ack_update),
    .tx_link_state      (tx_link_state),
    .tx_drop_valid      (tx_drop_valid),
    .tx_drop_ready      (tx_drop_ready),
    .tx_drop_first      (tx_drop_first),
    .tx_drop_last       (tx_drop_last),
    .resent_frames      (resent_frames),
    .outstanding_frames (outstanding_frames),
    .frame_first_sent   (tx_frame_sent),
    .ack_timeout_resend (tx_ack_timeout)
  );

  // meter core
  logic [LANES-1:0]        req_valid, req_ready, cpl_valid;
  sdram_req_t              req [LANES];
  sdram_cpl_t              cpl_a, cpl_b;
  logic [EPOCH_BITS-1:0]   epoch_a, epoch_b;
  logic                    prof_wr_en;
  logic [PROFILE_BITS-1:0] prof_wr_addr;
  profile_t                prof_wr_data;
  logic                    core_reset_request, init_start, mark_valid;
  logic [22:0]             init_committed, init_peak, init_first;
  logic [PROFILE_BITS-1:0] init_profile;
  logic [23:0]             init_count;
  logic [63:0]             cycle_count;
  logic                    table_valid, init_busy, core_reset_busy, core_reset_forced;
  logic                    ecc_uncorrectable;
  logic [22:0]             sweep_index;
  logic [31:0]             sweep_passes;
  logic [4:0]              stat_pulses [LANES];
  logic [7:0]              park_level [LANES];
  logic [4:0]              miss_level [LANES];

  policer_core u_core (
    .clk          (core_clk),
    .rst          (core_rst_copy[RST_CORE]),
    .lane_rst     (core_rst_copy[LANES-1:0]),
    .por          (por),
    .rd_valid     (rd_valid),
    .rd_word      (rd_word),
    .rd_pop       (rd_pop),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_word     (res_word),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req          (req),
    .cpl_valid    (cpl_valid),
    .cpl_a        (cpl_a),
    .cpl_b        (cpl_b),
    .epoch_a      (epoch_a),
    .epoch_b      (epoch_b),
    .prof_wr_en         (prof_wr_en),
    .prof_wr_addr       (prof_wr_addr),
    .prof_wr_data       (prof_wr_data),
    .core_reset_request (core_reset_request),
    .init_start         (init_start),
    .mark_valid         (mark_valid),
    .init_committed     (init_committed),
    .init_peak          (init_peak),
    .init_profile       (init_profile),
    .init_first         (init_first),
    .init_count         (init_count),
    .cycle_count        (cycle_count),
    .table_valid        (table_valid),
    .init_busy          (init_busy),
    .core_reset_busy    (core_reset_busy),
    .core_reset_forced  (core_reset_forced),
    .core_reset_hold    (core_reset_hold),
    .ecc_uncorrectable  (ecc_uncorrectable),
    .sweep_index        (sweep_index),
    .sweep_passes       (sweep_passes),
    .stat_pulses        (stat_pulses),
    .park_level         (park_level),
    .miss_level         (miss_level)
  );

  // SDRAM channels
  logic sdram_a_init_done, sdram_b_init_done;

  sdram_channel u_sdram_a (
    .clk               (core_clk),
    .rst               (core_rst_copy[RST_SDRAM_A]),
    .req_valid         (req_valid[3:0]),
    .req_ready         (req_ready[3:0]),
    .req               (req[0:3]),
    .cpl_valid         (cpl_valid[3:0]),
    .cpl               (cpl_a),
    .epoch             (epoch_a),
    .sdram_clk         (sdram_clk),
    .sdram_clk_shifted (sdram_clk_shifted),
    .sdram_rst         (sdram_rst),
    .por               (por),
    .pin_clk           (sda_clk),
    .pin_cke           (sda_cke),
    .pin_cs_n          (sda_cs_n),
    .pin_ras_n         (sda_ras_n),
    .pin_cas_n         (sda_cas_n),
    .pin_we_n          (sda_we_n),
    .pin_ba            (sda_ba),
    .pin_a             (sda_a),
    .pin_dqm           (sda_dqm),
    .pin_dq            (sda_dq),
    .init_done         (sdram_a_init_done)
  );

  sdram_channel u_sdram_b (
    .clk               (core_clk),
    .rst               (core_rst_copy[RST_SDRAM_B]),
    .req_valid         (req_valid[7:4]),
    .req_ready         (req_ready[7:4]),
    .req               (req[4:7]),
    .cpl_valid         (cpl_valid[7:4]),
    .cpl               (cpl_b),
    .epoch             (epoch_b),
    .sdram_clk         (sdram_clk),
    .sdram_clk_shifted (sdram_clk_shifted),
    .sdram_rst         (sdram_rst),
    .por               (por),
    .pin_clk           (sdb_clk),
    .pin_cke           (sdb_cke),
    .pin_cs_n          (sdb_cs_n),
    .pin_ras_n         (sdb_ras_n),
    .pin_cas_n         (sdb_cas_n),
    .pin_we_n          (sdb_we_n),
    .pin_ba            (sdb_ba),
    .pin_a             (sdb_a),
    .pin_dqm           (sdb_dqm),
    .pin_dq            (sdb_dq),
    .init_done         (sdram_b_init_done)
  );

  // statistics
  logic        stat_rd_en, stat_rd_done, stat_rd_valid;
  logic [7:0]  stat_rd_address, stat_rd_done_address;
  logic [63:0] stat_rd_data;

  statistics u_statistics (
    .clk                 (core_clk),
    .rst                 (core_rst_copy[RST_STATS]),
    .por                 (por),
    .lane_events         (stat_pulses),
    .park_level          (park_level),
    .miss_level          (miss_level),
    .res_valid           (res_valid),
    .res_ready           (res_ready),
    .res_word            (res_word),
    .rx_crc_errors       (crc_errors),
    .rx_framing_errors   (framing_errors),
    .rx_dropped_frames   (dropped_frames),
    .rx_duplicate_frames (duplicate_frames),
    .rx_error_storms     (error_storms),
    .rx_clock_losses     (clock_losses),
    .rx_clk              (rx_clk),
    .rx_training         (rx_stat_training),
    .rx_accepted         (rx_stat_accepted),
    .rx_accepted_type    (rx_stat_type),
    .rx_accepted_count   (rx_stat_count),
    .tx_clk              (tx_clk),
    .tx_resent_frames    (resent_frames),
    .tx_drop_taken       (tx_drop_valid && tx_drop_ready),
    .tx_frame_sent       (tx_frame_sent),
    .tx_ack_timeout      (tx_ack_timeout),
    .rd_en               (stat_rd_en),
    .rd_address          (stat_rd_address),
    .rd_done             (stat_rd_done),
    .rd_done_address     (stat_rd_done_address),
    .rd_valid            (stat_rd_valid),
    .rd_data             (stat_rd_data)
  );

  // flash window
  logic        flash_write_en, flash_read_en;
  logic [15:0] flash_write_address, flash_read_address;
  logic [31:0] flash_write_data, flash_read_data;
  logic        flash_clock, flash_select_n;
  logic [3:0]  flash_io_out, flash_io_oe;

  // FLASH_STATUS carries these, so they are not needed here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic        flash_busy, flash_refused;
  /* verilator lint_on UNUSEDSIGNAL */

  flash_window u_flash (
    .clk           (core_clk),
    .rst           (core_rst_copy[RST_FLASH]),
    .write_en      (flash_write_en),
    .write_address (flash_write_address),
    .write_data    (flash_write_data),
    .read_en       (flash_read_en),
    .read_address  (flash_read_address),
    .read_data     (flash_read_data),
    .busy          (flash_busy),
    .refused       (flash_refused),
    .flash_clock   (flash_clock),
    .flash_cs_n    (flash_select_n),
    .flash_io_out  (flash_io_out),
    .flash_io_oe   (flash_io_oe),
    .flash_io_in   (flash_io)
  );

  // After configuration the flash clock pin is reachable only through USRMCLK.
  USRMCLK u_flash_clock (
    .USRMCLKI  (flash_clock),
    .USRMCLKTS (1'b0)
  );

  assign flash_cs_n = flash_select_n;

  for (genvar k = 0; k < 4; k++) begin : g_flash_io
    assign flash_io[k] = flash_io_oe[k] ? flash_io_out[k] : 1'bz;
  end

  // host port
  logic irq;

  qspi_port #(.GOLDEN(GOLDEN)) u_qspi (
    .por                  (por),
    .qspi_sclk            (qspi_sclk),
    .qspi_cs_n            (qspi_cs_n),
    .qspi_io              (qspi_io),
    .clk                  (core_clk),
    .rst                  (core_rst_copy[RST_QSPI]),
    .link_state           (link_state),
    .plls_locked          (plls_locked),
    .sdram_a_init_done    (sdram_a_init_done),
    .sdram_b_init_done    (sdram_b_init_done),
    .cycle_count          (cycle_count),
    .table_valid          (table_valid),
    .init_busy            (init_busy),
    .core_reset_busy      (core_reset_busy),
    .core_reset_forced    (core_reset_forced),
    .ecc_uncorrectable    (ecc_uncorrectable),
    .sweep_index          (sweep_index),
    .sweep_passes         (sweep_passes),
    .sdram_reset_request  (sdram_reset_request),
    .tx_reset_request     (tx_reset_request),
    .retrain              (retrain),
    .core_reset_request   (core_reset_request),
    .init_start           (init_start),
    .mark_valid           (mark_valid),
    .init_committed       (init_committed),
    .init_peak            (init_peak),
    .init_profile         (init_profile),
    .init_first           (init_first),
    .init_count           (init_count),
    .irq                  (irq),
    .prof_wr_en           (prof_wr_en),
    .prof_wr_addr         (prof_wr_addr),
    .prof_wr_data         (prof_wr_data),
    .stat_rd_en           (stat_rd_en),
    .stat_rd_address      (stat_rd_address),
    .stat_rd_done         (stat_rd_done),
    .stat_rd_done_address (stat_rd_done_address),
    .stat_rd_valid        (stat_rd_valid),
    .stat_rd_data         (stat_rd_data),
    .flash_write_en       (flash_write_en),
    .flash_write_address  (flash_write_address),
    .flash_write_data     (flash_write_data),
    .flash_read_en        (flash_read_en),
    .flash_read_address   (flash_read_address),
    .flash_read_data      (flash_read_data)
  );

  // open-drain interrupt
  assign irq_n = irq ? 1'b0 : 1'bz;

endmodule
