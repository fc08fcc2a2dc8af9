// SPI NOR flash model

module spi_nor_model #(
  parameter time SETUP_PS    = 5000,
  parameter time HOLD_PS     = 5000,
  parameter time DESELECT_PS = 50000,
  parameter time PERIOD_PS   = 20000,
  parameter time HOLD_OUT_PS = 1000,
  parameter time VALID_PS    = 7000,
  // Program and erase take microseconds instead of milliseconds, so a bench polls them quickly.
  parameter time PROGRAM_PS  = 3000000,
  parameter time ERASE_PS    = 8000000
) (
  input  logic sclk,
  input  logic cs_n,
  input  logic si,
  input  logic wp_n,
  input  logic hold_n,
  output logic so
);

  localparam int BYTES = 1 << 24;

  // contents and state, visible to the bench
  byte unsigned memory [int];
  logic [7:0]   status1 = 8'h18;
  logic [7:0]   status2 = 8'h02;
  bit           write_enabled = 0;
  time          busy_until = 0;

  // record of the last command, filled when CS# rises
  byte unsigned last_bytes [$];
  int           last_bits = 0;
  int           commands = 0;
  int           golden_commands = 0;
  int           errors = 0;
  bit           allow_partial = 0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at %0t: flash model: %s", $time, message);
  endfunction

  function automatic byte unsigned read_byte(input int address);
    int wrapped;
    wrapped = address & (BYTES - 1);
    return memory.exists(wrapped) ? memory[wrapped] : 8'hFF;
  endfunction

  function automatic bit busy();
    return $time < busy_until;
  endfunction

  function automatic logic [7:0] status1_now();
    return {status1[7:2], write_enabled, busy()};
  endfunction

  // BP2 to BP0 = 110 with TB, SEC and CMP clear protects the upper half
  function automatic bit protected_address(input int address);
    return status1[6:2] == 5'b00110 && !status2[6] && address >= BYTES / 2;
  endfunction

  // bus state
  bit           selected = 0;
  int           bits = 0;
  logic [7:0]   shift = '0;
  byte unsigned received [$];
  time          last_rise = 0, last_si = 0, deselected_at = 0;

  initial so = 1'b1;

  // check the deselect time and mode 0
  always @(negedge cs_n) begin
    if (sclk) fail("CS# fell with the clock high");
    if (deselected_at != 0 && $time - deselected_at < DESELECT_PS)
      fail($sformatf("CS# high for only %0d ps", $time - deselected_at));
    selected = 1;
    bits     = 0;
    received.delete();
  end

  // take the input bits
  always @(posedge sclk) begin
    if (!cs_n) begin
      if ($time - last_si < SETUP_PS) fail($sformatf("IO0 set up %0d ps before the clock", $time - last_si));
      if (last_rise != 0 && $time - last_rise < PERIOD_PS)
        fail($sformatf("clock period of %0d ps", $time - last_rise));
      if (!wp_n || !hold_n) fail("WP# or HOLD# low during a command");
      shift = {shift[6:0], si};
      bits++;
      if (bits % 8 == 0) received.push_back(shift);
    end
    last_rise = $time;
  end

  always @(si) begin
    if (!cs_n && sclk && $time - last_rise < HOLD_PS)
      fail($sformatf("IO0 held %0d ps after the clock", $time - last_rise));
    last_si = $time;
  end

  // drive the output bits, invalid between the hold and valid times after each falling edge
  function automatic logic output_bit(input int index);
    byte unsigned opcode, value;
    int           start, address;
    opcode = received[0];
    case (opcode)
      8'h03: begin
        start   = 32;
        address = {8'd0, received[1], received[2], received[3]};
        value   = index >= start ? read_byte(address + (index - start) / 8) : 8'hFF;
      end
      8'h05: begin start = 8; value = status1_now(); end
      8'h35: begin start = 8; value = status2; end
      8'h9F: begin
        start = 8;
        case ((index - start) / 8)
          0:       value = 8'hEF;
          1:       value = 8'h40;
          2:       value = 8'h18;
          default: value = 8'h00;
        endcase
      end
      default: begin start = 0; value = 8'hFF; end
    endcase
    if (index < start) return 1'b1;
    return value[7 - (index - start) % 8];
  endfunction

  always @(negedge sclk) begin
    logic next;
    if (!cs_n && bits >= 8) begin
      next = output_bit(bits);
      fork
        begin
          #(HOLD_OUT_PS) so = 1'($urandom);
          #(VALID_PS - HOLD_OUT_PS) so = next;
        end
      join_none
    end
  end

  // execute the command when CS# rises
  always @(posedge cs_n) begin
    byte unsigned opcode;
    int           address;
    if (sclk) fail("CS# rose with the clock high");
    deselected_at = $time;
    if (selected) begin
      selected   = 0;
      commands++;
      last_bits  = bits;
      last_bytes = received;
      if (bits % 8 != 0 && !allow_partial) fail($sformatf("command of %0d bits", bits));
      if (bits % 8 == 0 && received.size() != 0) begin
        opcode  = received[0];
        address = received.size() >= 4 ? {8'd0, received[1], received[2], received[3]} : -1;
        if ((opcode == 8'h02 || opcode == 8'h20 || opcode == 8'hD8) && address >= BYTES / 2) begin
          golden_commands++;
          fail($sformatf("opcode %02h at address %06h reached the flash", opcode, address));
        end
        if (busy() && opcode != 8'h05) fail($sformatf("opcode %02h while the flash is busy", opcode));
        case (opcode)
          8'h03, 8'h05, 8'h35, 8'h9F: ;
          8'h06: if (bits == 8) write_enabled = 1;
          8'h02: if (write_enabled && bits >= 40) begin
            // keep only the last 256 bytes, and wrap the column inside the page
            int first;
            first = received.size() > 260 ? received.size() - 256 : 4;
            if (!protected_address(address))
              for (int k = first; k < received.size(); k++) begin
                int target;
                target = (address & ~32'hFF) | ((address + k - 4) & 32'hFF);
                memory[target] = read_byte(target) & received[k];
              end
            write_enabled = 0;
            busy_until    = $time + PROGRAM_PS;
          end
          8'h20, 8'hD8: if (write_enabled && bits == 32) begin
            int size;
            size = opcode == 8'h20 ? 4096 : 65536;
            if (!protected_address(address))
              for (int k = 0; k < size; k++) memory.delete((address & ~(size - 1)) + k);
            write_enabled = 0;
            busy_until    = $time + ERASE_PS;
          end
          default: fail($sformatf("opcode %02h reached the flash", opcode));
        endcase
      end
    end
  end

endmodule
