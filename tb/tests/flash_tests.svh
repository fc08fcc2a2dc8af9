// Configuration flash window

logic [7:0] flash_on_pins [$];

// Run one flash command through the window and wait until the window is idle. A passed command
// must appear on the flash pins and a refused one must not.
task automatic flash_command(input logic [7:0] opcode, input bit with_address, input logic [23:0] address,
                             input int words, input bit to_flash, input bit expect_refused,
                             input string what = "");
  logic [31:0] status;
  int          logged;
  string       name;

  name = (what == "") ? $sformatf("opcode %02h", opcode) : what;
  logged = u_flash.log.size();
  if (with_address) u_host.write(REG_FLASH_ADDRESS, {8'd0, address});
  u_host.write(REG_FLASH_COMMAND, {15'd0, to_flash, 7'(words), with_address, opcode});
  flash_idle(status);
  check(status[1] == expect_refused,
        $sformatf("%s at %06h: FLASH_STATUS %08h, expected %s", name, address, status,
                  expect_refused ? "refused" : "passed"));
  if (!expect_refused) flash_on_pins.push_back(opcode);
  check(u_flash.log.size() == logged + (expect_refused ? 0 : 1),
        $sformatf("%s at %06h: %0d commands reached the flash pins", name, address, u_flash.log.size() - logged));
endtask

task automatic flash_idle(output logic [31:0] status);
  realtime start;
  start = $realtime;
  do begin
    u_host.read(REG_FLASH_STATUS, status);
  end while (status[0] && $realtime - start < 1ms);
  check(!status[0], "the flash window stayed busy for 1 ms");
endtask

// read status register 1 or 2 of the flash through the window
task automatic flash_status_register(input logic [7:0] opcode, output logic [7:0] value);
  logic [31:0] word;
  flash_command(opcode, 1'b0, 24'd0, 1, 1'b0, 1'b0);
  u_host.read(REG_FLASH_BUFFER, word);
  value = word[7:0];
endtask

task automatic flash_wait_write_done();
  logic [7:0] value;
  realtime    start;
  start = $realtime;
  do flash_status_register(8'h05, value);
  while (value[0] && $realtime - start < 1ms);
  check(!value[0], "the flash stayed busy for 1 ms");
endtask

task automatic flash_program(input logic [23:0] address, input logic [31:0] words [$]);
  u_host.write_words(REG_FLASH_BUFFER, words);
  flash_command(8'h06, 1'b0, 24'd0, 0, 1'b0, 1'b0, "write enable");
  flash_command(8'h02, 1'b1, address, words.size(), 1'b1, 1'b0, "page program");
  flash_wait_write_done();
endtask

task automatic flash_erase(input logic [7:0] opcode, input logic [23:0] address);
  flash_command(8'h06, 1'b0, 24'd0, 0, 1'b0, 1'b0, "write enable");
  flash_command(opcode, 1'b1, address, 0, 1'b0, 1'b0, "erase");
  flash_wait_write_done();
endtask

function automatic logic [7:0] golden_byte(input int unsigned address);
  return 8'(address * 7 + 3);
endfunction

// An update of the primary image through the host port: erase, program and read back, with every
// write into the golden image or its jump page refused before it reaches the flash.
task automatic test_flash_update();
  int unsigned golden [$];
  logic [31:0] page [$], other [$], words [$], status, id;
  logic [7:0]  value;
  int          mismatches;
  bit          clean;

  // golden image, jump page and an old primary in the flash
  for (int unsigned a = 32'h80_0000; a < 32'h80_0200; a++) golden.push_back(a);
  for (int unsigned a = 32'hFF_0000; a < 32'hFF_0100; a++) golden.push_back(a);
  for (int unsigned a = 32'hFF_FF00; a < 32'h100_0000; a++) golden.push_back(a);
  foreach (golden[i]) u_flash.poke(golden[i], golden_byte(golden[i]));
  for (int unsigned a = 0; a < 32'h400; a++) u_flash.poke(a, 8'h5A);
  for (int unsigned a = 32'hFF00; a < 32'h1_0100; a++) u_flash.poke(a, 8'h5A);
  for (int i = 0; i < 64; i++) page.push_back($urandom());
  for (int i = 0; i < 64; i++) other.push_back($urandom());

  // program and erase are refused until the protection has been read
  flash_command(8'h06, 1'b0, 24'd0, 0, 1'b0, 1'b0, "write enable");
  flash_command(8'hD8, 1'b1, 24'h00_0000, 0, 1'b0, 1'b1, "erase before the protection check");

  // identify the part and confirm its protection
  flash_command(8'h9F, 1'b0, 24'd0, 1, 1'b0, 1'b0, "read ID");
  u_host.read(REG_FLASH_BUFFER, id);
  progress($sformatf("flash ID word %08h", id));
  check(id[23:0] == {u_flash.JEDEC_ID[7:0], u_flash.JEDEC_ID[15:8], u_flash.JEDEC_ID[23:16]},
        $sformatf("the ID reads %08h", id));
  flash_status_register(8'h05, value);
  check(value[7:2] == 6'b000110, $sformatf("status register 1 reads %02h", value));
  flash_status_register(8'h35, value);
  u_host.read(REG_FLASH_STATUS, status);
  check(status[2], $sformatf("FLASH_STATUS %08h after reading both status registers", status));

  // erase the first block and program pages of it
  flash_erase(8'hD8, 24'h00_0000);
  clean = 1'b1;
  for (int unsigned a = 0; a < 32'h1_0000; a += 97) clean &= u_flash.peek(a) == 8'hFF;
  check(clean && u_flash.peek(32'hFFFF) == 8'hFF && u_flash.peek(32'h1_0000) == 8'h5A,
        "the 64 KB erase did not clear exactly the first block");
  flash_program(24'h00_0000, page);
  flash_program(24'h00_FF00, other);
  progress("block 0 erased and two pages programmed");

  // a program just below the golden image wraps inside its own page
  flash_program(24'h7F_FFF0, page);
  check(u_flash.peek(32'h7F_FFF0) == page[0][7:0] && u_flash.peek(32'h7F_FF00) == page[4][7:0],
        $sformatf("the program at 7ffff0 left %02h at 7ffff0 and %02h at 7fff00, %02h and %02h sent",
                  u_flash.peek(32'h7F_FFF0), u_flash.peek(32'h7F_FF00), page[0][7:0], page[4][7:0]));

  // read back
  flash_command(8'h03, 1'b1, 24'h00_0000, 64, 1'b0, 1'b0, "read");
  u_host.read_words(REG_FLASH_BUFFER, 64, words);
  mismatches = 0;
  foreach (words[i]) if (words[i] != page[i]) mismatches++;
  check(mismatches == 0, $sformatf("%0d of 64 words differ when page 000000 is read back", mismatches));
  mismatches = 0;
  for (int i = 0; i < 256; i++) if (u_flash.peek(32'hFF00 + i) != other[i / 4][8 * (i % 4) +: 8]) mismatches++;
  check(mismatches == 0, $sformatf("%0d of 256 bytes differ in the flash at 00ff00", mismatches));
  progress("pages read back");

  // refused: writes into the golden image and the jump page, each after a write enable
  refuse_after_enable(8'h02, 1'b1, 24'h80_0000, 64, 1'b1, "program at the golden image");
  refuse_after_enable(8'h02, 1'b1, 24'hFF_FF00, 64, 1'b1, "program of the jump page");
  refuse_after_enable(8'h02, 1'b1, 24'hC0_1234, 16, 1'b1, "program inside the golden image");
  refuse_after_enable(8'hD8, 1'b1, 24'h80_0000, 0, 1'b0, "64 KB erase at the golden image");
  refuse_after_enable(8'hD8, 1'b1, 24'hFF_0000, 0, 1'b0, "64 KB erase of the last block");
  refuse_after_enable(8'h20, 1'b1, 24'hFF_F000, 0, 1'b0, "4 KB erase of the jump page");
  refuse_after_enable(8'h20, 1'b1, 24'hFF_FFFF, 0, 1'b0, "4 KB erase at the last byte");

  // refused: program and erase without their address, and too many words
  refuse_after_enable(8'h02, 1'b0, 24'h00_0000, 64, 1'b1, "program without the address");
  refuse_after_enable(8'hD8, 1'b0, 24'h00_0000, 0, 1'b0, "erase without the address");
  refuse_after_enable(8'h02, 1'b1, 24'h00_0100, 65, 1'b1, "program of 65 words");

  // refused: opcodes outside the passed list
  refuse_after_enable(8'h01, 1'b0, 24'h00_0000, 1, 1'b1, "status register write");
  refuse_after_enable(8'hC7, 1'b0, 24'h00_0000, 0, 1'b0, "chip erase");
  refuse_after_enable(8'h60, 1'b0, 24'h00_0000, 0, 1'b0, "chip erase");
  refuse_after_enable(8'h52, 1'b1, 24'h00_0000, 0, 1'b0, "32 KB erase");
  refuse_after_enable(8'h0B, 1'b1, 24'h00_0000, 1, 1'b0, "fast read");
  refuse_after_enable(8'h04, 1'b0, 24'h00_0000, 0, 1'b0, "write disable");

  // a passed command clears the refused flag
  flash_status_register(8'h05, value);
  u_host.read(REG_FLASH_STATUS, status);
  check(!status[1], $sformatf("FLASH_STATUS %08h after a passed command", status));

  // a command while the window is busy is refused
  u_host.write(REG_FLASH_ADDRESS, 32'h00_0000);
  u_host.write(REG_FLASH_COMMAND, {15'd0, 1'b0, 7'd64, 1'b1, 8'h03});
  u_host.write(REG_FLASH_COMMAND, {15'd0, 1'b0, 7'd1, 1'b0, 8'h05});
  flash_on_pins.push_back(8'h03);
  flash_idle(status);
  check(status[1], $sformatf("FLASH_STATUS %08h after a command written while busy", status));

  // a flash without its block protection is not written
  u_flash.status1 = 8'h00;
  flash_status_register(8'h05, value);
  u_host.read(REG_FLASH_STATUS, status);
  check(!status[2], $sformatf("FLASH_STATUS %08h after status register 1 read %02h", status, value));
  refuse_after_enable(8'h02, 1'b1, 24'h00_0100, 64, 1'b1, "program with the protection off");
  u_flash.status1 = 8'h18;
  flash_status_register(8'h05, value);

  // the golden image is untouched and the pins carried only passed commands
  mismatches = 0;
  foreach (golden[i]) if (u_flash.peek(golden[i]) != golden_byte(golden[i])) mismatches++;
  check(mismatches == 0, $sformatf("%0d bytes of the golden image and jump page changed", mismatches));
  check(u_flash.log.size() == flash_on_pins.size(),
        $sformatf("%0d commands on the flash pins, %0d passed", u_flash.log.size(), flash_on_pins.size()));
  foreach (u_flash.log[i]) begin
    flash_model_command_check(i);
  end
  progress($sformatf("%0d commands on the flash pins, %0d programs, %0d erases", u_flash.log.size(),
                     u_flash.programs, u_flash.erases));
endtask

task automatic refuse_after_enable(input logic [7:0] opcode, input bit with_address, input logic [23:0] address,
                                   input int words, input bit to_flash, input string what);
  flash_command(8'h06, 1'b0, 24'd0, 0, 1'b0, 1'b0, "write enable");
  flash_command(opcode, with_address, address, words, to_flash, 1'b1, what);
endtask

function automatic void flash_model_command_check(input int i);
  logic [7:0] opcode;
  opcode = u_flash.log[i].opcode;
  if (i < flash_on_pins.size())
    check(opcode == flash_on_pins[i],
          $sformatf("command %0d on the flash pins is %02h, %02h was passed", i, opcode, flash_on_pins[i]));
  check(opcode inside {8'h03, 8'h05, 8'h06, 8'h35, 8'h9F, 8'h02, 8'h20, 8'hD8},
        $sformatf("opcode %02h reached the flash pins", opcode));
  check(!(opcode inside {8'h02, 8'h20, 8'hD8}) || u_flash.log[i].address < 24'h80_0000,
        $sformatf("opcode %02h at %06h reached the flash pins", opcode, u_flash.log[i].address));
endfunction
