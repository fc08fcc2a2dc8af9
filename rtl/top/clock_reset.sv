// Clocks and resets

/* verilator lint_off PINCONNECTEMPTY */
module clock_reset #(
  // SDRAM pin clock lag behind sdram_clk in eighths of the 2 ns VCO period (11.25 degrees each),
  // 14 gives the 157.5 degrees that the SDRAM read capture assumes
  parameter int SDRAM_CLOCK_STEPS = 14,
  // copies of the core reset, one for each group of loads
  parameter int CORE_RESETS = 1
) (
  input  logic osc_25m,
  input  logic rst_n,

  // host requests, core_clk registers
  input  logic sdram_reset_request,
  input  logic tx_reset_request,
  input  logic core_reset_hold,

  // tx_clk comes back from the result link divider
  input  logic tx_clk,

  output logic core_clk,
  output logic sdram_clk,
  output logic sdram_clk_shifted,
  output logic tx_eclk,
  output logic plls_locked,

  output logic por,
  output logic core_rst,
  output logic [CORE_RESETS-1:0] core_rst_copy,
  output logic sdram_rst,
  output logic tx_rst
);

  localparam int OSC_KHZ = 25_000;

  // PLL0: 25 MHz x 10 = 250 MHz on CLKOP, 125 MHz on CLKOS and CLKOS2, VCO 500 MHz, PFD 25 MHz
  localparam int LINK_IN_DIV = 1;
  localparam int LINK_FB_DIV = 10;
  localparam int LINK_OP_DIV = 2;
  localparam int LINK_OS_DIV = 4;
  localparam int SHIFT_CPHASE = LINK_OS_DIV - 1 + SDRAM_CLOCK_STEPS / 8;
  localparam int SHIFT_FPHASE = SDRAM_CLOCK_STEPS % 8;

  // PLL1: 25 MHz / 5 x 18 = 90 MHz on CLKOP, VCO 720 MHz, PFD 5 MHz
  localparam int CORE_IN_DIV = 5;
  localparam int CORE_FB_DIV = 18;
  localparam int CORE_OP_DIV = 8;

  // check the settings against the ECP5 PLL ranges
  localparam int LINK_PFD_KHZ = OSC_KHZ / LINK_IN_DIV;
  localparam int LINK_VCO_KHZ = LINK_PFD_KHZ * LINK_FB_DIV * LINK_OP_DIV;
  localparam int CORE_PFD_KHZ = OSC_KHZ / CORE_IN_DIV;
  localparam int CORE_VCO_KHZ = CORE_PFD_KHZ * CORE_FB_DIV * CORE_OP_DIV;

  if (LINK_PFD_KHZ < 3_125 || LINK_PFD_KHZ > 400_000 || CORE_PFD_KHZ < 3_125 || CORE_PFD_KHZ > 400_000)
  begin : g_bad_pfd
    $error("PLL phase detector frequency outside 3.125 to 400 MHz");
  end
  if (LINK_VCO_KHZ < 400_000 || LINK_VCO_KHZ > 800_000 || CORE_VCO_KHZ < 400_000 || CORE_VCO_KHZ > 800_000)
  begin : g_bad_vco
    $error("PLL VCO frequency outside 400 to 800 MHz");
  end
  if (LINK_VCO_KHZ / LINK_OP_DIV != 250_000 || LINK_VCO_KHZ / LINK_OS_DIV != 125_000
      || CORE_VCO_KHZ / CORE_OP_DIV != 90_000)
  begin : g_bad_output
    $error("PLL output frequencies differ from 250, 125 and 90 MHz");
  end
  if (SDRAM_CLOCK_STEPS < 0 || SDRAM_CLOCK_STEPS >= 8 * LINK_OS_DIV) begin : g_bad_shift
    $error("SDRAM clock delay must stay below one period");
  end

  logic link_lock;

  // The zero-phase coarse setting of an output is its divider minus one.
  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "250" *)
  (* FREQUENCY_PIN_CLKOS = "125" *)
  (* FREQUENCY_PIN_CLKOS2 = "125" *)
  EHXPLLL #(
    .PLLRST_ENA       ("DISABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED"),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .OUTDIVIDER_MUXB  ("DIVB"),
    .OUTDIVIDER_MUXC  ("DIVC"),
    .OUTDIVIDER_MUXD  ("DIVD"),
    .CLKI_DIV         (LINK_IN_DIV),
    .CLKFB_DIV        (LINK_FB_DIV),
    .FEEDBK_PATH      ("CLKOP"),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (LINK_OP_DIV),
    .CLKOP_CPHASE     (LINK_OP_DIV - 1),
    .CLKOP_FPHASE     (0),
    .CLKOS_ENABLE     ("ENABLED"),
    .CLKOS_DIV        (LINK_OS_DIV),
    .CLKOS_CPHASE     (LINK_OS_DIV - 1),
    .CLKOS_FPHASE     (0),
    .CLKOS2_ENABLE    ("ENABLED"),
    .CLKOS2_DIV       (LINK_OS_DIV),
    .CLKOS2_CPHASE    (SHIFT_CPHASE),
    .CLKOS2_FPHASE    (SHIFT_FPHASE)
  ) u_pll_link (
    .CLKI         (osc_25m),
    .CLKFB        (tx_eclk),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (tx_eclk),
    .CLKOS        (sdram_clk),
    .CLKOS2       (sdram_clk_shifted),
    .CLKOS3       (),
    .LOCK         (link_lock),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  logic core_lock;

  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "90" *)
  EHXPLLL #(
    .PLLRST_ENA       ("DISABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED"),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .OUTDIVIDER_MUXB  ("DIVB"),
    .OUTDIVIDER_MUXC  ("DIVC"),
    .OUTDIVIDER_MUXD  ("DIVD"),
    .CLKI_DIV         (CORE_IN_DIV),
    .CLKFB_DIV        (CORE_FB_DIV),
    .FEEDBK_PATH      ("CLKOP"),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (CORE_OP_DIV),
    .CLKOP_CPHASE     (CORE_OP_DIV - 1),
    .CLKOP_FPHASE     (0)
  ) u_pll_core (
    .CLKI         (osc_25m),
    .CLKFB        (core_clk),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (core_clk),
    .CLKOS        (),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (core_lock),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  assign plls_locked = link_lock & core_lock;

  // synchronise the pin and the locks to the oscillator
  logic pin_reset;
  logic locked_osc;

  reset_sync u_pin_sync (.clk(osc_25m), .rst_in(~rst_n), .rst_out(pin_reset));
  sync_bits u_lock_sync (.clk(osc_25m), .d(plls_locked), .q(locked_osc));

  // hold por until both PLLs have locked once
  // A later loss of lock does not raise por again. It shows in the status register instead, so a
  // PLL glitch cannot wipe the crossing pointers and the time base.
  logic [3:0] lock_count;
  logic       released;

  always_ff @(posedge osc_25m or posedge pin_reset) begin
    if (pin_reset) begin
      lock_count <= '0;
      released   <= 1'b0;
    end else if (!released) begin
      if (!locked_osc)      lock_count <= '0;
      else if (&lock_count) released   <= 1'b1;
      else                  lock_count <= lock_count + 1'b1;
    end
  end

  assign por = ~released;

  // take the host's sdram reset request on sdram_clk
  // A request that reached the reset's asynchronous input at any moment could change the command
  // registers within setup of an SDRAM clock edge and issue a stray command, so it is registered
  // first and then asserts the reset just after an edge.
  logic sdram_request_clocked;

  sync_bits u_sdram_request_sync (.clk(sdram_clk), .d(sdram_reset_request), .q(sdram_request_clocked));

  // domain resets
  logic core_rst_request, core_rst_early;

  assign core_rst_request = por | core_reset_hold;

  // The host's core reset comes from a core_clk register, so it asserts just after an edge like a
  // synchronous reset and is released by the synchroniser three edges after the hold drops.
  reset_sync #(.STAGES(2)) u_core_reset (.clk(core_clk), .rst_in(core_rst_request), .rst_out(core_rst_early));
  reset_sync u_sdram_reset (.clk(sdram_clk), .rst_in(por | sdram_request_clocked), .rst_out(sdram_rst));
  reset_sync u_tx_reset    (.clk(tx_clk),    .rst_in(por | tx_reset_request),    .rst_out(tx_rst));

  // last stage of the core reset, once for the testbench's view and once for each group of loads
  // The copies release on the same edge, and synthesis must keep them apart so that each can be
  // placed beside its own loads.
  (* keep *)
  always_ff @(posedge core_clk or posedge core_rst_request) begin
    if (core_rst_request) core_rst <= 1'b1;
    else                  core_rst <= core_rst_early;
  end

  for (genvar i = 0; i < CORE_RESETS; i++) begin : g_core_rst
    (* keep *)
    always_ff @(posedge core_clk or posedge core_rst_request) begin
      if (core_rst_request) core_rst_copy[i] <= 1'b1;
      else                  core_rst_copy[i] <= core_rst_early;
    end
  end

endmodule
