// SPI NOR flash model, 128 Mbit

`timescale 1ps/1ps

module flash_model #(
  parameter logic [23:0] JEDEC_ID          = 24'hEF_4018,
  parameter logic [7:0]  STATUS1_AT_START  = 8'h18,
  parameter logic [7:0]  STATUS2_AT_START  = 8'h02,
  parameter real         PROGRAM_PS        = 3_000_000.0,
  parameter real         ERASE_4K_PS       = 6_000_000.0,
  parameter real         ERASE_64K_PS      = 12_000_000.0,
  parameter real         READ_PERIOD_MIN_PS = 20_000.0,
  parameter real         CS_HIGH_READ_PS   = 10_000.0,
  parameter real         CS_HIGH_WRITE_PS  = 50_000.0
) (
  input  wire       sclk,
  input  wire       cs_n,
  inout  wire [3:0] io
);

  localparam int unsigned SIZE = 1 << 24;

  // Busy times are scaled down from the milliseconds of a real part so that an update fits in a
  // short test. The read clock limit and the CS# high times are those of common 128 Mbit parts
  // (50 MHz for opcode 0x03, CS# high for 10 ns after a read and 50 ns after a program, erase
  // or status write).

  typedef struct {
    logic [7:0]  opcode;
    int          bits;
    logic [23:0] address;
    int          data_bytes;
    bit          executed;
    realtime     start;
  } command_t;

  // contents and state, visible to the tests
  byte unsigned memory [int unsigned];
  logic [7:0]   status1 = STATUS1_AT_START;
  logic [7:0]   status2 = STATUS2_AT_START;
  bit           write_enabled = 1'b0;
  bit           busy = 1'b0;
  command_t     log [$];
  int           violations = 0;
  int           programs = 0;
  int           erases = 0;
  bit           verbose = 1'b0;

  function automatic void violation(input string message);
    violations++;
    tb_pkg::tbc_error($sformatf("flash at %0t ns: %s", $realtime / 1000.0, message));
  endfunction

  function automatic void note(input string message);
    $display("[%0t ns] flash: %s", $realtime / 1000.0, message);
  endfunction

  // ------------------------------------------------------------------
  // Backdoor

  function automatic byte unsigned peek(input int unsigned address);
    int unsigned key;
    key = address & (SIZE - 1);
    return memory.exists(key) ? memory[key] : 8'hFF;
  endfunction

  function automatic void poke(input int unsigned address, input byte unsigned value);
    memory[address & (SIZE - 1)] = value;
  endfunction

  // Block protection of a common 128 Mbit part. BP = 1 to 6 protect the top (TB = 0) or bottom
  // (TB = 1) 1/64 to 1/2 of the array and BP = 7 all of it, SEC = 1 protects 4 KB to 32 KB
  // instead, and CMP = 1 inverts the area.
  function automatic bit is_protected(input int unsigned address);
    int unsigned bp, span;
    bit          covered;
    bp = status1[4:2];
    if (bp == 0) covered = 1'b0;
    else if (bp == 7 && !status1[6]) covered = 1'b1;
    else begin
      span = status1[6] ? (32'd4096 << ((bp >= 4) ? 3 : bp - 1)) : (32'd262144 << (bp - 1));
      covered = status1[5] ? (address < span) : (address >= SIZE - span);
    end
    return status2[6] ? !covered : covered;
  endfunction

  // ------------------------------------------------------------------
  // Pins

  logic [7:0]  opcode;
  logic [23:0] address;
  logic [7:0]  shift_in;
  logic [7:0]  shift_out;
  logic [7:0]  first_data;
  byte unsigned page_data [$];
  int          bits;
  int          read_address;
  bit          out_enable = 1'b0;
  realtime     last_rise = 0;
  realtime     cs_rise = -1.0e9;
  realtime     cs_fall = 0;
  realtime     cs_high_min = 0;

  assign io[0] = 1'bz;
  assign io[1] = out_enable ? shift_out[7] : 1'bz;
  assign io[2] = 1'bz;
  assign io[3] = 1'bz;

  function automatic bit reads_data(input logic [7:0] code);
    return code == 8'h03 || code == 8'h0B || code == 8'h05 || code == 8'h35 || code == 8'h9F;
  endfunction

  function automatic bit takes_address(input logic [7:0] code);
    return code == 8'h03 || code == 8'h0B || code == 8'h02 || code == 8'h20 || code == 8'h52 ||
           code == 8'hD8;
  endfunction

  // next byte to shift out, once the opcode and address are in
  function automatic logic [7:0] output_byte(input int index);
    case (opcode)
      8'h05:   return status1 | {6'd0, write_enabled, busy};
      8'h35:   return status2;
      8'h9F:   return (index < 3) ? JEDEC_ID[23 - 8 * index -: 8] : 8'h00;
      default: return peek(read_address);
    endcase
  endfunction

  // start of a command
  always @(negedge cs_n) begin
    cs_fall = $realtime;
    if ($realtime - cs_rise < cs_high_min)
      violation($sformatf("CS# high for %0.1f ns between commands, %0.0f ns needed", ($realtime - cs_rise) / 1000.0,
                          cs_high_min / 1000.0));
    if (sclk !== 1'b0) violation("SCLK not low when CS# falls (mode 0)");
    bits = 0;
    opcode = 8'h00;
    address = 24'd0;
    page_data.delete();
    out_enable = 1'b0;
  end

  // sample IO0 on rising edges
  always @(posedge sclk) begin
    if (cs_n === 1'b0) begin
      if (io[2] !== 1'b1 || io[3] !== 1'b1)
        violation($sformatf("WP# and HOLD# read %b%b during a command, they must be held high", io[2], io[3]));
      if (opcode == 8'h03 && bits >= 32 && $realtime - last_rise < READ_PERIOD_MIN_PS)
        violation($sformatf("read clock period %0.1f ns", ($realtime - last_rise) / 1000.0));
      last_rise = $realtime;
      shift_in = {shift_in[6:0], io[0] === 1'b1};
      bits++;
      if (bits == 8) opcode = shift_in;
      else if (bits > 8 && bits <= 32 && takes_address(opcode)) address = {address[22:0], io[0] === 1'b1};
      if (bits == 16) first_data = shift_in;
      if (opcode == 8'h02 && bits > 32 && bits % 8 == 0) page_data.push_back(shift_in);
    end
  end

  // drive IO1 after falling edges
  always @(negedge sclk) begin
    if (cs_n === 1'b0 && reads_data(opcode)) begin
      int first_bit, index;
      first_bit = (opcode == 8'h03) ? 32 : (opcode == 8'h0B) ? 40 : 8;
      if (bits >= first_bit) begin
        if (busy && opcode != 8'h05 && opcode != 8'h35) begin
          out_enable = 1'b0;
        end else begin
          index = (bits - first_bit) / 8;
          if ((bits - first_bit) % 8 == 0) begin
            if (index == 0) read_address = address;
            shift_out = output_byte(index);
            if (opcode == 8'h03 || opcode == 8'h0B) read_address = (read_address + 1) % SIZE;
          end else begin
            shift_out = {shift_out[6:0], 1'b0};
          end
          out_enable = 1'b1;
        end
      end
    end
  end

  // end of a command
  always @(posedge cs_n) begin
    command_t command;
    cs_rise = $realtime;
    out_enable = 1'b0;
    cs_high_min = (opcode inside {8'h01, 8'h02, 8'h20, 8'h52, 8'hD8, 8'hC7, 8'h60}) ? CS_HIGH_WRITE_PS
                                                                                : CS_HIGH_READ_PS;
    command.opcode = opcode;
    command.bits = bits;
    command.address = address;
    command.data_bytes = (bits > 32) ? (bits - 32) / 8 : 0;
    command.executed = 1'b0;
    command.start = cs_fall;
    if (bits >= 8) begin
      execute(command);
      log.push_back(command);
      if (verbose)
        note($sformatf("opcode %02h address %06h, %0d bits, %s", command.opcode, command.address, command.bits,
                       command.executed ? "executed" : "ignored"));
    end
  end

  function automatic void execute(inout command_t command);
    bit whole_bytes;
    whole_bytes = bits % 8 == 0;
    if (busy && opcode != 8'h05 && opcode != 8'h35) begin
      violation($sformatf("opcode %02h sent while the flash is busy", opcode));
      return;
    end
    case (opcode)
      8'h03, 8'h0B, 8'h05, 8'h35, 8'h9F: command.executed = 1'b1;
      8'h06: if (bits == 8) begin
        write_enabled = 1'b1;
        command.executed = 1'b1;
      end
      8'h04: if (bits == 8) begin
        write_enabled = 1'b0;
        command.executed = 1'b1;
      end
      8'h01: if (bits == 16 || bits == 24) begin
        if (write_enabled) begin
          status1 = first_data & 8'hFC;
          write_enabled = 1'b0;
          command.executed = 1'b1;
          note($sformatf("status register 1 written with %02h", status1));
        end
      end
      8'h02: if (whole_bytes && bits > 32 && write_enabled) begin
        if (is_protected(address)) begin
          write_enabled = 1'b0;
          note($sformatf("page program at %06h ignored, the block is protected", address));
        end else begin
          command.executed = 1'b1;
          fork program_page(address, page_data); join_none
        end
      end
      8'h20, 8'h52, 8'hD8: if (bits == 32 && write_enabled) begin
        int unsigned size, base;
        size = (opcode == 8'h20) ? 4096 : (opcode == 8'h52) ? 32768 : 65536;
        base = address & ~(size - 1);
        if (is_protected(base) || is_protected(base + size - 1)) begin
          write_enabled = 1'b0;
          note($sformatf("erase of %0d KB at %06h ignored, the block is protected", size / 1024, base));
        end else begin
          command.executed = 1'b1;
          fork erase(base, size); join_none
        end
      end
      8'hC7, 8'h60: if (bits == 8 && write_enabled) begin
        if (status1[4:2] != 0) begin
          write_enabled = 1'b0;
          note("chip erase ignored, blocks are protected");
        end
        else begin
          command.executed = 1'b1;
          fork erase(0, SIZE); join_none
        end
      end
      default: note($sformatf("opcode %02h is not modelled and was ignored", opcode));
    endcase
  endfunction

  // Bits can only be cleared by a program. Data past 256 bytes wraps within the page, so only
  // the last 256 bytes are kept.
  task automatic program_page(input logic [23:0] start, input byte unsigned data [$]);
    int unsigned base, first;
    busy = 1'b1;
    programs++;
    base = {start[23:8], 8'd0};
    first = (data.size() > 256) ? data.size() - 256 : 0;
    for (int i = first; i < data.size(); i++) begin
      int unsigned at;
      at = base + ((start[7:0] + i) % 256);
      poke(at, peek(at) & data[i]);
    end
    #(PROGRAM_PS);
    write_enabled = 1'b0;
    busy = 1'b0;
  endtask

  task automatic erase(input int unsigned base, input int unsigned size);
    busy = 1'b1;
    erases++;
    if (size == SIZE) memory.delete();
    else for (int unsigned at = base; at < base + size; at++) if (memory.exists(at)) memory.delete(at);
    #((size == 4096) ? ERASE_4K_PS : ERASE_64K_PS);
    write_enabled = 1'b0;
    busy = 1'b0;
  endtask

endmodule
