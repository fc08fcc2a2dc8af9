// Four-state bench

`timescale 1ps/1ps

module fourstate_tb;

  localparam logic [63:0] TRAIN_MARK = 64'hAAAA_AAAA_AAAA_AAAA;
  localparam logic [63:0] TRAIN_FILL = 64'hCCCC_CCCC_CCCC_CCCC;

  // board clock and reset
  reg osc_25m = 1'b0;
  reg rst_n = 1'b0;
  always #20000 osc_25m = ~osc_25m;

  // pins
  reg         rx_clk_p = 1'b0;
  reg  [15:0] rx_data_p = 16'd0;
  wire        tx_clk_p;
  wire [7:0]  tx_data_p;
  wire        irq_n;
  wire        sda_clk, sda_cke, sda_cs_n, sda_ras_n, sda_cas_n, sda_we_n;
  wire [1:0]  sda_ba;
  wire [12:0] sda_a;
  wire [3:0]  sda_dqm;
  wire [31:0] sda_dq;
  wire        sdb_clk, sdb_cke, sdb_cs_n, sdb_ras_n, sdb_cas_n, sdb_we_n;
  wire [1:0]  sdb_ba;
  wire [12:0] sdb_a;
  wire [3:0]  sdb_dqm;
  wire [31:0] sdb_dq;
  reg         qspi_sclk = 1'b0;
  reg         qspi_cs_n;
  reg  [3:0]  host_io = 4'd0;
  reg         host_drive = 1'b0;
  wire [3:0]  qspi_io;
  wire        flash_cs_n;
  wire [3:0]  flash_io;

  assign qspi_io = host_drive ? host_io : 4'bz;

  // board pull-ups
  pullup (irq_n);
  pullup p_qspi_io [3:0] (qspi_io);
  pullup p_flash_io [3:0] (flash_io);

  policer_top dut (
    .osc_25m(osc_25m), .rst_n(rst_n), .irq_n(irq_n),
    .rx_clk_p(rx_clk_p), .rx_data_p(rx_data_p), .tx_clk_p(tx_clk_p), .tx_data_p(tx_data_p),
    .sda_clk(sda_clk), .sda_cke(sda_cke), .sda_cs_n(sda_cs_n), .sda_ras_n(sda_ras_n),
    .sda_cas_n(sda_cas_n), .sda_we_n(sda_we_n), .sda_ba(sda_ba), .sda_a(sda_a), .sda_dqm(sda_dqm),
    .sda_dq(sda_dq),
    .sdb_clk(sdb_clk), .sdb_cke(sdb_cke), .sdb_cs_n(sdb_cs_n), .sdb_ras_n(sdb_ras_n),
    .sdb_cas_n(sdb_cas_n), .sdb_we_n(sdb_we_n), .sdb_ba(sdb_ba), .sdb_a(sdb_a), .sdb_dqm(sdb_dqm),
    .sdb_dq(sdb_dq),
    .qspi_sclk(qspi_sclk), .qspi_cs_n(qspi_cs_n), .qspi_io(qspi_io),
    .flash_cs_n(flash_cs_n), .flash_io(flash_io)
  );

  // forwarded clock and training words, four bits per pair per word
  reg [63:0] word = TRAIN_MARK;
  integer    slot = 0;
  integer    words_sent = 0;
  integer    pair;

  initial begin
    #(3_000_000);
    forever begin
      #1000;
      rx_clk_p = ~rx_clk_p;
      if (slot == 0) begin
        word = (words_sent % 8 == 0) ? TRAIN_MARK : TRAIN_FILL;
        words_sent = words_sent + 1;
      end
      #1000;
      for (pair = 0; pair < 16; pair = pair + 1) rx_data_p[pair] = word[4 * pair + 3 - slot];
      slot = (slot + 1) % 4;
    end
  end

  // CS# rises with the supply, which clears the QSPI shift logic as the pull-up does on the board
  initial begin
    qspi_cs_n = 1'bx;
    #(100_000);
    qspi_cs_n = 1'b1;
  end

  // one register read in mode 0 at 25 MHz: command, address, four turnaround clocks, one word
  reg [31:0] read_value;
  integer    nibble;

  task host_clock(input [3:0] value, input drive);
    begin
      host_io = value;
      host_drive = drive;
      #(20_000);
      qspi_sclk = 1'b1;
      if (!drive) read_value = {read_value[27:0], qspi_io};
      #(20_000);
      qspi_sclk = 1'b0;
    end
  endtask

  task host_read(input [15:0] address);
    begin
      qspi_cs_n = 1'b0;
      host_clock(4'h0, 1'b1);
      host_clock(4'hB, 1'b1);
      for (nibble = 3; nibble >= 0; nibble = nibble - 1) host_clock(address[4 * nibble +: 4], 1'b1);
      for (nibble = 0; nibble < 12; nibble = nibble + 1) host_clock(4'h0, 1'b0);
      host_drive = 1'b0;
      #(20_000);
      qspi_cs_n = 1'b1;
      $display("fourstate: register 0x%04x reads 0x%08x", address, read_value);
    end
  endtask

  initial begin
    #(20_000_000);
    host_read(16'h0000);
  end

  // link state, reported only
  wire link_ready = dut.\u_rx_link.ready ;
  always @(posedge link_ready) $display("fourstate: receive link ready at %0.2f us", $realtime / 1.0e6);

  // domain resets
  wire core_rst  = dut.\u_clock_reset.core_rst ;
  wire sdram_rst = dut.\u_clock_reset.sdram_rst ;
  wire tx_rst    = dut.\u_clock_reset.tx_rst ;
  wire rx_rst    = dut.\u_rx_link.rx_rst ;
  reg  armed_main = 1'b0;
  reg  armed_rx = 1'b0;
  real released_main = 0.0;
  real released_rx = 0.0;

  always @(core_rst or sdram_rst or tx_rst)
    if (!armed_main && rst_n && core_rst === 1'b0 && sdram_rst === 1'b0 && tx_rst === 1'b0) begin
      armed_main = 1'b1;
      released_main = $realtime / 1.0e6;
      $display("fourstate: core, sdram and tx resets released at %0.2f us", released_main);
    end

  always @(rx_rst)
    if (!armed_rx && rst_n && rx_rst === 1'b0) begin
      armed_rx = 1'b1;
      released_rx = $realtime / 1.0e6;
      $display("fourstate: rx reset released at %0.2f us", released_rx);
    end

  // sample every 5 ns, off the 1 ns grid of the clocks
  reg sample = 1'b0;
  initial begin
    #(1300);
    forever #(2500) sample = ~sample;
  end

  // report each unknown signal once
  `include "control_checks.svh"

  integer failures = 0;
  reg     seen [0:SIGNALS + 15];
  integer index;
  initial for (index = 0; index < SIGNALS + 16; index = index + 1) seen[index] = 1'b0;

  // Every check calls this on the same sample edge. A static task would let the last caller's
  // arguments overwrite the others, so each edge reported one signal at most.
  task automatic unknown(input integer index, input [8 * 64 - 1:0] name);
    if (!seen[index]) begin
      seen[index] = 1'b1;
      failures = failures + 1;
      $display("fourstate: X or Z on %0s at %0.3f us", name, $realtime / 1.0e6);
    end
  endtask

  // output ports, where an inout may float but never be unknown
  function has_x(input [31:0] value);
    integer bit_index;
    begin
      has_x = 1'b0;
      for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1)
        if (value[bit_index] === 1'bx) has_x = 1'b1;
    end
  endfunction

  always @(posedge sample) if (armed_main) begin
    if (^{irq_n, flash_cs_n} === 1'bx) unknown(SIGNALS, "port irq_n or flash_cs_n");
    if (^{tx_clk_p, tx_data_p} === 1'bx) unknown(SIGNALS + 1, "port tx_clk_p or tx_data_p");
    if (^{sda_clk, sda_cke, sda_cs_n, sda_ras_n, sda_cas_n, sda_we_n} === 1'bx) unknown(SIGNALS + 2, "port sda command");
    if (^{sda_ba, sda_a, sda_dqm} === 1'bx) unknown(SIGNALS + 3, "port sda_ba, sda_a or sda_dqm");
    if (^{sdb_clk, sdb_cke, sdb_cs_n, sdb_ras_n, sdb_cas_n, sdb_we_n} === 1'bx) unknown(SIGNALS + 4, "port sdb command");
    if (^{sdb_ba, sdb_a, sdb_dqm} === 1'bx) unknown(SIGNALS + 5, "port sdb_ba, sdb_a or sdb_dqm");
    if (has_x(sda_dq)) unknown(SIGNALS + 6, "port sda_dq");
    if (has_x(sdb_dq)) unknown(SIGNALS + 7, "port sdb_dq");
    if (has_x({28'd0, qspi_io})) unknown(SIGNALS + 8, "port qspi_io");
    if (has_x({28'd0, flash_io})) unknown(SIGNALS + 9, "port flash_io");
  end

  // run
  real limit_us;
  initial begin
    if (!$value$plusargs("limit_us=%f", limit_us)) limit_us = 130.0;
    $display("fourstate: reset pin low for 1 us, run to %0.0f us, %0d control signals", limit_us, SIGNALS);
    #(1_000_000);
    rst_n = 1'b1;
    $display("fourstate: reset pin released");
    #(limit_us * 1.0e6 - 1_000_000);
    if (!armed_main) begin
      $display("fourstate: core, sdram or tx reset never released");
      failures = failures + 1;
    end
    if (!armed_rx && !$test$plusargs("no_rx")) begin
      $display("fourstate: rx reset never released");
      failures = failures + 1;
    end
    if (failures == 0) $display("PASS fourstate at %0.1f us", $realtime / 1.0e6);
    else $display("FAIL fourstate: %0d failures at %0.1f us", failures, $realtime / 1.0e6);
    $finish;
  end

  // progress
  always begin
    #(10_000_000);
    $display("fourstate: %0.0f us, link words sent %0d", $realtime / 1.0e6, words_sent);
  end

endmodule
