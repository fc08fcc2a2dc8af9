// Flash window bench

module flash_bench;

  localparam int CLOCK_PS       = 11112;
  localparam int CLOCK_DELAY_PS = 10000;
  localparam int OUT_DELAY_PS   = 2000;
  localparam int IN_DELAY_PS    = 2000;
  localparam int MAX_ERRORS     = 20;

  localparam logic [15:0] ADDR_ADDRESS = 16'h0020;
  localparam logic [15:0] ADDR_COMMAND = 16'h0021;
  localparam logic [15:0] ADDR_STATUS  = 16'h0022;
  localparam logic [15:0] ADDR_BUFFER  = 16'h0040;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #(CLOCK_PS / 2) clk = ~clk;

  // window
  logic        write_en = 1'b0;
  logic [15:0] write_address = '0;
  logic [31:0] write_data = '0;
  logic        read_en = 1'b0;
  logic [15:0] read_address = '0;
  logic [31:0] read_data;
  logic        busy, refused;
  logic        flash_clock, flash_cs_n;
  logic [3:0]  flash_io_out, flash_io_oe, flash_io_in;

  flash_window dut (.*);

  // model the board, with the USRMCLK path slower than the other pins
  logic pin_clock, pin_cs_n, pin_si, pin_so;

  assign #(CLOCK_DELAY_PS) pin_clock = flash_clock;
  assign #(OUT_DELAY_PS)   pin_cs_n  = flash_cs_n;
  assign #(OUT_DELAY_PS)   pin_si    = flash_io_oe[0] ? flash_io_out[0] : 1'b1;
  assign #(IN_DELAY_PS)    flash_io_in = {2'b11, pin_so, 1'b1};

  spi_nor_model model (
    .sclk   (pin_clock),
    .cs_n   (pin_cs_n),
    .si     (pin_si),
    .wp_n   (flash_io_oe[2] && flash_io_out[2]),
    .hold_n (flash_io_oe[3] && flash_io_out[3]),
    .so     (pin_so)
  );

  // report errors
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
    if (errors >= MAX_ERRORS) begin
      $display("flash_bench: FAIL, stopped after %0d errors", errors);
      $fatal(1);
    end
  endfunction

  // count pin changes and check the clock period inside a command
  int  pin_changes = 0;
  time last_rise = 0;

  always @(flash_clock or flash_cs_n or flash_io_out or flash_io_oe) pin_changes++;

  always @(posedge flash_clock) begin
    if (flash_cs_n) fail("flash clock rose with CS# high");
    if (last_rise != 0 && $time - last_rise != 4 * CLOCK_PS)
      fail($sformatf("flash clock period of %0d ps inside a command", $time - last_rise));
    last_rise = $time;
  end

  always @(posedge flash_cs_n) last_rise = 0;

  always @(posedge clk) if (flash_io_oe != 4'b1101) fail($sformatf("IO enables %b", flash_io_oe));

  // access the registers
  // Inputs change on the falling edge, clear of the edge at which the window samples them.
  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    @(negedge clk);
    write_en      = 1'b1;
    write_address = address;
    write_data    = data;
    @(negedge clk);
    write_en = 1'b0;
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    @(negedge clk);
    read_en      = 1'b1;
    read_address = address;
    @(negedge clk);
    read_en = 1'b0;
    data    = read_data;
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== value) fail($sformatf("%s: register %04h reads %08h, expected %08h", what, address, data, value));
  endtask

  function automatic logic [31:0] command_word(input logic [7:0] opcode, input bit with_address,
                                               input int words, input bit to_flash);
    return {15'd0, to_flash, 7'(words), with_address, opcode};
  endfunction

  // mirror the buffer
  logic [31:0] mirror [64];

  task automatic fill_buffer(input int words);
    for (int k = 0; k < words; k++) begin
      mirror[k] = $urandom;
      write_register(ADDR_BUFFER + 16'(k), mirror[k]);
    end
  endtask

  task automatic check_buffer(input int words, input string what);
    for (int k = 0; k < words; k++) expect_register(ADDR_BUFFER + 16'(k), mirror[k], what);
  endtask

  // Run one command that must be accepted, check its time and what crossed the pins. For a read,
  // data holds the bytes the flash returns, and the mirror takes them.
  task automatic run_command(input logic [7:0] opcode, input bit with_address, input logic [23:0] address,
                             input int words, input bit to_flash, input byte unsigned data [$], input string what);
    int commands, cycles, bits, expected_cycles;
    byte unsigned expected [$];

    $display("flash_bench: %s", what);
    commands = model.commands;
    write_register(ADDR_ADDRESS, {8'd0, address});
    write_register(ADDR_COMMAND, command_word(opcode, with_address, words, to_flash));
    if (!busy) fail($sformatf("%s: not accepted", what));
    if (refused) fail($sformatf("%s: refused", what));

    cycles = 1;
    while (busy) begin
      @(negedge clk);
      if (busy) cycles++;
    end
    bits            = 8 * (1 + (with_address ? 3 : 0) + 4 * words);
    expected_cycles = 4 * bits + 10;
    if (cycles != expected_cycles) fail($sformatf("%s: busy for %0d cycles, expected %0d", what, cycles, expected_cycles));

    // check the bytes on IO0
    expected.push_back(opcode);
    if (with_address) begin
      expected.push_back(address[23:16]);
      expected.push_back(address[15:8]);
      expected.push_back(address[7:0]);
    end
    for (int k = 0; k < 4 * words; k++) expected.push_back(to_flash ? mirror[k / 4][8 * (k % 4) +: 8] : 8'hFF);

    if (model.commands != commands + 1) fail($sformatf("%s: the flash saw %0d commands", what, model.commands - commands));
    if (model.last_bits != bits) fail($sformatf("%s: %0d bits on the pins, expected %0d", what, model.last_bits, bits));
    for (int k = 0; k < expected.size() && k < model.last_bytes.size(); k++)
      if (model.last_bytes[k] != expected[k])
        fail($sformatf("%s: byte %0d on IO0 is %02h, expected %02h", what, k, model.last_bytes[k], expected[k]));

    // check the bytes on IO1
    if (!to_flash && data.size() != 0) begin
      for (int k = 0; k < 4 * words; k++) mirror[k / 4][8 * (k % 4) +: 8] = data[k];
      check_buffer(words, what);
    end
  endtask

  // A refused command sets FLASH_STATUS bit 1 and leaves every pin as it was.
  int refusals = 0;

  task automatic expect_refused(input logic [23:0] address, input logic [31:0] command, input string what);
    int commands, changes;
    logic [31:0] status;
    refusals++;
    commands = model.commands;
    write_register(ADDR_ADDRESS, {8'd0, address});
    changes = pin_changes;
    write_register(ADDR_COMMAND, command);
    if (busy) fail($sformatf("%s: accepted", what));
    read_register(ADDR_STATUS, status);
    if (status[1:0] != 2'b10) fail($sformatf("%s: status bits 1:0 read %b", what, status[1:0]));
    repeat (40) @(negedge clk);
    if (pin_changes != changes) fail($sformatf("%s: the pins moved", what));
    if (model.commands != commands) fail($sformatf("%s: the flash saw a command", what));
  endtask

  // poll and read the flash
  task automatic read_status(input logic [7:0] opcode, input logic [7:0] value, input string what);
    byte unsigned data [$];
    for (int k = 0; k < 4; k++) data.push_back(value);
    run_command(opcode, 1'b0, 24'd0, 1, 1'b0, data, what);
  endtask

  task automatic wait_flash_ready(input string what);
    byte unsigned none [$];
    logic [31:0] word;
    for (int poll = 0; poll < 100; poll++) begin
      run_command(8'h05, 1'b0, 24'd0, 1, 1'b0, none, $sformatf("%s, poll %0d", what, poll));
      read_register(ADDR_BUFFER, word);
      mirror[0] = word;
      if (!word[0]) return;
    end
    fail($sformatf("%s: the flash stayed busy", what));
  endtask

  task automatic write_enable();
    byte unsigned none [$];
    run_command(8'h06, 1'b0, 24'd0, 0, 1'b0, none, "write enable");
  endtask

  function automatic byte unsigned flash_byte(input int address);
    return model.read_byte(address);
  endfunction

  task automatic read_back(input logic [23:0] address, input byte unsigned expected [$], input string what);
    run_command(8'h03, 1'b1, address, expected.size() / 4, 1'b0, expected, what);
  endtask

  // plant golden content in the model before the run
  byte unsigned golden [int];

  task automatic plant_golden();
    int address;
    for (int k = 0; k < 512; k++) begin
      address = k < 256 ? 'h800000 + k : 'hFFFF00 + k - 256;
      golden[address]       = 8'($urandom);
      model.memory[address] = golden[address];
    end
    for (int k = 0; k < 256; k++) model.memory['hFF0000 + k] = 8'hA5;
    for (int k = 0; k < 4096; k++) model.memory['h7FF000 + k] = 8'($urandom);
    for (int k = 0; k < 65536; k += 97) model.memory['h010000 + k] = 8'h00;
  endtask

  task automatic check_golden(input string what);
    foreach (golden[address])
      if (model.read_byte(address) != golden[address])
        fail($sformatf("%s: golden byte at %06h changed", what, address));
    for (int k = 0; k < 256; k++)
      if (model.read_byte('hFF0000 + k) != 8'hA5) fail($sformatf("%s: golden byte at %06h changed", what, 'hFF0000 + k));
  endtask

  // run the steps
  initial begin
    int seed, changes;
    byte unsigned none [$];
    byte unsigned data [$];
    byte unsigned first_page [$];
    logic [7:0] opcode;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("flash_bench: seed %0d", seed);
    plant_golden();

    repeat (8) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);

    // check the registers after reset
    $display("flash_bench: registers");
    expect_register(ADDR_STATUS, 32'h0, "status after reset");
    expect_register(ADDR_ADDRESS, 32'h0, "address after reset");
    write_register(ADDR_ADDRESS, 32'hABCD_EF12);
    expect_register(ADDR_ADDRESS, 32'h00CD_EF12, "address bits 23:0");
    expect_register(ADDR_COMMAND, 32'h0, "command reads zero");
    expect_register(16'h0023, 32'h0, "unmapped 0x0023");
    expect_register(16'h003F, 32'h0, "unmapped 0x003F");
    expect_register(16'h0080, 32'h0, "unmapped 0x0080");
    fill_buffer(64);
    check_buffer(64, "buffer write and read");

    // With +collide=1 the bench writes and reads one buffer word in the same cycle, which the
    // window's own check must report.
    if ($test$plusargs("collide=1")) begin
      $display("flash_bench: write and read of one buffer word in one cycle");
      @(negedge clk);
      write_en      = 1'b1;
      write_address = ADDR_BUFFER + 16'd3;
      read_en       = 1'b1;
      read_address  = ADDR_BUFFER + 16'd3;
      @(negedge clk);
      write_en = 1'b0;
      read_en  = 1'b0;
      mirror[3] = write_data;
    end
    if (pin_changes > 8) fail($sformatf("%0d pin changes before the first command", pin_changes));

    // refuse program and erase before the protection is confirmed
    $display("flash_bench: refusals before the status registers are read");
    expect_refused(24'h000000, command_word(8'hD8, 1'b1, 0, 1'b0), "64 KB erase before status reads");
    expect_refused(24'h000100, command_word(8'h02, 1'b1, 64, 1'b1), "program before status reads");

    // read the ID and both status registers
    data = '{8'hEF, 8'h40, 8'h18, 8'h00};
    run_command(8'h9F, 1'b0, 24'd0, 1, 1'b0, data, "read ID");

    read_status(8'h05, 8'h18, "read status register 1");
    expect_register(ADDR_STATUS, 32'h0, "status 1 alone does not confirm");
    model.status2 = 8'h42;
    read_status(8'h35, 8'h42, "read status register 2 with CMP set");
    expect_register(ADDR_STATUS, 32'h0, "CMP set does not confirm");
    expect_refused(24'h000000, command_word(8'h20, 1'b1, 0, 1'b0), "4 KB erase with CMP set");
    model.status2 = 8'h02;
    read_status(8'h35, 8'h02, "read status register 2");
    expect_register(ADDR_STATUS, 32'h4, "protection confirmed");
    model.status1 = 8'h1C;
    read_status(8'h05, 8'h1C, "read status register 1 with all blocks protected");
    expect_register(ADDR_STATUS, 32'h0, "BP 111 does not confirm");
    expect_refused(24'h000000, command_word(8'h02, 1'b1, 1, 1'b1), "program with BP 111");
    model.status1 = 8'h38;
    read_status(8'h05, 8'h38, "read status register 1 with TB set");
    expect_register(ADDR_STATUS, 32'h0, "TB set does not confirm");
    model.status1 = 8'h18;
    read_status(8'h05, 8'h18, "read status register 1 again");
    expect_register(ADDR_STATUS, 32'h4, "protection confirmed again");

    // erase a 64 KB block and a 4 KB sector
    write_enable();
    run_command(8'hD8, 1'b1, 24'h01ABCD, 0, 1'b0, none, "64 KB erase at 0x01ABCD");
    wait_flash_ready("64 KB erase");
    for (int k = 0; k < 65536; k += 97)
      if (flash_byte('h010000 + k) != 8'hFF) fail($sformatf("byte %06h not erased", 'h010000 + k));
    write_enable();
    run_command(8'h20, 1'b1, 24'h7FFFFF, 0, 1'b0, none, "4 KB erase at 0x7FFFFF");
    wait_flash_ready("4 KB erase");
    for (int k = 0; k < 4096; k++)
      if (flash_byte('h7FF000 + k) != 8'hFF) fail($sformatf("byte %06h not erased", 'h7FF000 + k));

    // program the last page below the golden region, then wrap a program inside it
    fill_buffer(64);
    for (int k = 0; k < 256; k++) first_page.push_back(mirror[k / 4][8 * (k % 4) +: 8]);
    write_enable();
    run_command(8'h02, 1'b1, 24'h7FFF00, 64, 1'b1, none, "page program at 0x7FFF00");
    wait_flash_ready("page program");
    read_back(24'h7FFF00, first_page, "read back the page at 0x7FFF00");

    fill_buffer(64);
    data.delete();
    for (int k = 0; k < 256; k++)
      data.push_back(first_page[k] & mirror[((k + 128) % 256) / 4][8 * ((k + 128) % 4) +: 8]);
    write_enable();
    run_command(8'h02, 1'b1, 24'h7FFF80, 64, 1'b1, none, "page program at 0x7FFF80, wrapping in its page");
    wait_flash_ready("wrapping page program");
    read_back(24'h7FFF00, data, "read back the wrapped page");
    check_golden("after the wrapping program");

    // read two words at the end of the primary region
    data.delete();
    for (int k = 0; k < 8; k++) data.push_back(flash_byte('h7FFFF8 + k));
    read_back(24'h7FFFF8, data, "read of two words at 0x7FFFF8");

    // refuse the golden region, the jump page and the other cases
    $display("flash_bench: refusals");
    fill_buffer(64);
    write_enable();
    expect_refused(24'h800000, command_word(8'h02, 1'b1, 64, 1'b1), "program at 0x800000");
    expect_refused(24'hFFFF00, command_word(8'h02, 1'b1, 64, 1'b1), "program of the jump page");
    expect_refused(24'hFFFFFF, command_word(8'h02, 1'b1, 1, 1'b1), "program at 0xFFFFFF");
    expect_refused(24'h800000, command_word(8'hD8, 1'b1, 0, 1'b0), "64 KB erase at 0x800000");
    expect_refused(24'hFF0000, command_word(8'hD8, 1'b1, 0, 1'b0), "64 KB erase of the jump block");
    expect_refused(24'hFFFFFF, command_word(8'hD8, 1'b1, 0, 1'b0), "64 KB erase at 0xFFFFFF");
    expect_refused(24'h800000, command_word(8'h20, 1'b1, 0, 1'b0), "4 KB erase at 0x800000");
    expect_refused(24'hFFF000, command_word(8'h20, 1'b1, 0, 1'b0), "4 KB erase of the jump sector");
    expect_refused(24'h000000, command_word(8'h02, 1'b0, 64, 1'b1), "program without address");
    expect_refused(24'h000000, command_word(8'h20, 1'b0, 0, 1'b0), "4 KB erase without address");
    expect_refused(24'h000000, command_word(8'hD8, 1'b0, 0, 1'b0), "64 KB erase without address");
    expect_refused(24'h000000, command_word(8'h03, 1'b1, 65, 1'b0), "read of 65 words");
    expect_refused(24'h000000, command_word(8'h03, 1'b1, 127, 1'b0), "read of 127 words");
    for (int value = 0; value < 256; value++) begin
      opcode = 8'(value);
      if (!(opcode inside {8'h02, 8'h03, 8'h05, 8'h06, 8'h20, 8'h35, 8'h9F, 8'hD8}))
        expect_refused(24'h000000, command_word(opcode, 1'b1, 1, 1'b1), $sformatf("opcode %02h", opcode));
    end
    check_golden("after the refusals");

    // clear bit 1 with an accepted command
    read_status(8'h05, 8'h1A, "status after the refusals, write enable still set");
    expect_register(ADDR_STATUS, 32'h4, "bit 1 cleared by an accepted command");

    // write the registers while busy
    $display("flash_bench: window while busy");
    write_enable();
    fill_buffer(64);
    write_register(ADDR_ADDRESS, 32'h0000_0100);
    write_register(ADDR_COMMAND, command_word(8'h02, 1'b1, 64, 1'b1));
    if (!busy) fail("page program at 0x000100 not accepted");
    write_register(ADDR_COMMAND, command_word(8'h05, 1'b0, 1, 1'b0));
    expect_register(ADDR_STATUS, 32'h7, "busy, refused and confirmed");
    write_register(ADDR_ADDRESS, 32'h0000_0200);
    write_register(ADDR_BUFFER + 16'd5, ~mirror[5]);
    expect_register(ADDR_BUFFER + 16'd5, 32'h0, "buffer reads zero while busy");
    expect_register(ADDR_ADDRESS, 32'h0000_0100, "address write ignored while busy");
    while (busy) @(negedge clk);
    if (model.last_bits != 8 * 260) fail($sformatf("program of %0d bits while busy writes came", model.last_bits));
    for (int k = 0; k < 256; k++)
      if (model.last_bytes[k + 4] != mirror[k / 4][8 * (k % 4) +: 8])
        fail($sformatf("program byte %0d changed by a write while busy", k));
    check_buffer(64, "buffer unchanged by writes while busy");
    wait_flash_ready("program at 0x000100");

    // reset the core in the middle of a command
    $display("flash_bench: core reset during a page program");
    write_enable();
    write_register(ADDR_ADDRESS, 32'h0000_0300);
    write_register(ADDR_COMMAND, command_word(8'h02, 1'b1, 64, 1'b1));
    model.allow_partial = 1;
    repeat (3001) @(negedge clk);
    rst = 1'b1;
    @(negedge clk);
    if (!flash_cs_n || flash_clock || busy) fail("core reset did not stop the command at once");
    expect_register(ADDR_ADDRESS, 32'h0, "address in core reset");

    // offer writes during the reset, then one in its first cycle after
    changes = pin_changes;
    write_en      = 1'b1;
    write_address = ADDR_BUFFER + 16'd7;
    write_data    = ~mirror[7];
    @(negedge clk);
    write_address = ADDR_ADDRESS;
    write_data    = 32'h0000_0400;
    @(negedge clk);
    write_address = ADDR_COMMAND;
    write_data    = command_word(8'h06, 1'b0, 0, 1'b0);
    @(negedge clk);
    rst           = 1'b0;
    write_address = ADDR_ADDRESS;
    write_data    = 32'h0000_0500;
    @(negedge clk);
    write_en = 1'b0;
    if (busy) fail("a command written during core reset started");
    expect_register(ADDR_ADDRESS, 32'h0000_0500, "address written in the first cycle after core reset");
    expect_register(ADDR_STATUS, 32'h0, "status after core reset");
    check_buffer(64, "buffer after writes during core reset");
    if (pin_changes != changes) fail("the pins moved during core reset");
    repeat (8) @(negedge clk);
    model.allow_partial = 0;
    expect_refused(24'h000000, command_word(8'hD8, 1'b1, 0, 1'b0), "erase after core reset, before status reads");
    read_status(8'h05, 8'h1A, "read status register 1 after core reset");
    read_status(8'h35, 8'h02, "read status register 2 after core reset");
    expect_register(ADDR_STATUS, 32'h4, "protection confirmed after core reset");
    write_enable();
    run_command(8'hD8, 1'b1, 24'h000000, 0, 1'b0, none, "64 KB erase at 0x000000 after core reset");
    wait_flash_ready("erase after core reset");

    check_golden("at the end");
    if (model.golden_commands != 0) fail($sformatf("%0d golden-region commands reached the flash", model.golden_commands));
    errors += model.errors;
    if (errors != 0) begin
      $display("flash_bench: FAIL, %0d errors", errors);
      $fatal(1);
    end
    $display("flash_bench: PASS, %0d commands on the pins, %0d refused", model.commands, refusals);
    $finish;
  end

  // stop a hung run
  initial begin
    #(200_000_000_000);
    $display("ERROR: flash_bench: watchdog");
    $fatal(1);
  end

endmodule
