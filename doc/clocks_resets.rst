Clock and reset plan
====================

The image runs on five clock domains. Two PLLs take the 25 MHz board oscillator and make the
transmit, SDRAM and core clocks, the receive clock comes from the DPU's forwarded clock, and the
host's SCLK clocks the QSPI shift logic. Each domain has its own reset, released on its own clock.
The reasons behind the frequencies and the behaviour of each reset are in the Policer
specification, sections Clocks and Resets. The crossings between the domains are listed with their
synchronisers in the clock-crossing list.

Clocks
------

The placement and routing columns come from seed 2 of the sixth whole-image run (commit 60c1328,
``make pnr-seeds``), whose log also gives the reached frequency.

.. list-table::
   :header-rows: 1
   :widths: 15 27 11 27 20

   * - Clock
     - Source and settings
     - MHz
     - Constraint
     - Routed
   * - osc_25m
     - board oscillator on C25 (bank 2)
     - 25
     - ``FREQUENCY PORT`` in the constraint file
     - global buffer RDCC0, which also feeds both PLL inputs
   * - tx_eclk
     - PLL0 CLKOP. CLKI_DIV 1, CLKFB_DIV 10, CLKOP_DIV 2, feedback from CLKOP, PFD 25 MHz, VCO
       500 MHz
     - 250
     - derived by nextpnr
     - PLL0 at the upper right (EHXPLL_UR), ECLKSYNCB of bank 3
   * - tx_clk
     - CLKDIVF of the bank 3 edge clock, divide by 2
     - 125
     - derived
     - RDCC4, met at 126.01 MHz
   * - sdram_clk
     - PLL0 CLKOS, CLKOS_DIV 4
     - 125
     - derived
     - TDCC5, met at 150.35 MHz
   * - sdram_clk_shifted
     - PLL0 CLKOS2, CLKOS2_DIV 4, CPHASE 4 and FPHASE 6, so it lags sdram_clk by 157.5 degrees
       (3.5 ns). It clocks only the two SDRAM clock pins.
     - 125
     - derived
     - TDCC2
   * - core_clk
     - PLL1 CLKOP. CLKI_DIV 5, CLKFB_DIV 18, CLKOP_DIV 8, feedback from CLKOP, PFD 5 MHz, VCO
       720 MHz
     - 90
     - derived
     - PLL1 at the lower right (EHXPLL_LR), RDCC3, 86.10 MHz, not met
   * - rx_eclk
     - forwarded clock on the PCLKT6_1 pair (H3 and J3), ECLKSYNCB of bank 6
     - 250
     - ``FREQUENCY PORT`` on rx_clk_p
     - 0.250 ns from the pin to ECLKSYNCB
   * - rx_clk
     - CLKDIVF of the bank 6 edge clock, divide by 2
     - 125
     - derived
     - LDCC4, met at 157.01 MHz
   * - qspi_sclk
     - host SCLK on AB25 (bank 4), running only during a transfer
     - up to 50
     - ``FREQUENCY PORT``
     - 2.53 ns of fabric routing to BDCC0, met at 106.45 MHz

The flash clock is not a clock domain. The flash window drives it from a core_clk register at a
quarter of the core clock (22.5 MHz), and it leaves through USRMCLK to the CCLK pin.

C25 is the dedicated input of the upper-right PLL, but nextpnr 0.11 routes the oscillator through
the global buffer RDCC0 to both PLLs. The reference then picks up the jitter of the global network,
which the PLLs filter. The SDRAM clock pins are the only loads of sdram_clk_shifted, and no
register path joins it to sdram_clk, so nextpnr has nothing to time between the two.

Each edge clock is started with its divider. The link's start sequence, on core_clk, stops
ECLKSYNCB, resets CLKDIVF, releases it and starts the edge clock again, so that the divided clock
takes a fixed phase of the edge clock. The transmit link runs it once after power-on. The receive
link runs it each time the forwarded clock comes back.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 12 24 22 22 20

   * - Reset
     - Sources
     - Synchroniser
     - Clears
     - Spares
   * - por
     - rst_n low, or a PLL that has not yet locked since power-on
     - rst_n through a three-stage reset synchroniser and the lock bits through two stages, all on
       osc_25m. Released 16 oscillator cycles after both PLLs lock.
     - every domain (through the synchronisers below), every crossing FIFO's pointers, the
       mailboxes, the sequence numbers, the SDRAM epoch, the cycle counter and the sweep index.
       The table is marked invalid.
     - nothing. A later loss of lock raises no reset and shows only in STATUS bit 3.
   * - rx
     - por, the forwarded clock lost, 15 core cycles of a host retrain (CONTROL bit 2), an error
       storm
     - one register on rx_clk, which por sets at once. At each edge it loads the rx copy of por
       (two stages), the clock-lost flag and the retrain through two stages each, and the storm
       flag. It holds while rx_clk is stopped, and it is released on the third edge after por or
       the clock-lost flag ends.
     - deserialisers, delay taps, aligner, framer, CRC
     - committed write pointer, expected sequence number, counters and crossings
   * - tx
     - por, the edge clock not yet started, host CONTROL bit 1
     - por and the clock start through three stages on tx_clk. The host request passes three
       stages in clock_reset and two more in the link. Then one register, which por sets at once
       and the edge clock not yet started keeps set. That flag rises only with por.
     - framer, CRC, serialisers
     - resend buffer, frame numbering, ack, a partly filled frame
   * - sdram
     - por, host CONTROL bit 0
     - the request through two stages on sdram_clk, then a three-stage synchroniser in
       clock_reset and another in each channel, so por is released on the sixth edge
     - both controllers and their pin registers. Initialisation reruns.
     - the epoch counter and the crossing pointers
   * - core
     - por, the end of a host-requested drain (CONTROL bit 3)
     - two stages on core_clk, then a last stage built once for each lane and once for each
       other unit, all released on the third edge
     - dispatcher, lanes, result merge, read side of the receive FIFO, core side of both SDRAM
       channels, flash window
     - drain control, cycle counter, sweep index, profile table, statistics, host registers
   * - qspi
     - CS# high, por
     - none. CS# clears the shift logic asynchronously while it is high, and por clears the
       crossing toggles.
     - shift logic
     - holding registers

The host requests and the drain's hold come from core_clk registers, so each of those resets asserts
just after a clock edge. por asserts at any moment.

Registers that only por may clear, such as the crossing FIFO pointers, the mailboxes, the sequence
numbers, the epoch, the framers' counts and CKE, take a copy of por made for their own clock. Each
unit with such registers (receive link, transmit link, each SDRAM channel, statistics, policer core,
sweep engine and QSPI port) makes its copies with reset synchronisers of its own, at least one on
each of its clocks, placed with its loads. A copy is asserted with por and released on a clock
edge, so every register that takes it leaves reset on the same edge. The copies of the policer
core, the sweep engine, the QSPI port and the statistics unit's core logic have three stages, and
all others two. Each copy is therefore released no later than the domain reset of its clock, which
takes three edges on core_clk and rx_clk, four on tx_clk and six on sdram_clk. The rx copies stay
asserted until rx_clk runs.

Apart from the reset synchronisers and the core reset's last stages, por reaches only the following
registers directly. It sets the receive link's rx_rst and the transmit link's rst at once. If por
ends between two edges of their running clock, each stays set, because its D input still comes
from a synchroniser that the same por set. The three SCLK event toggles of the QSPI port take por
as their reset, and at every SCLK edge that its release can meet their next state equals their
reset value. The QSPI shift logic samples por as data into its ignore flag. The clock-crossing list,
section Power-on reset taken directly, gives the edge-by-edge argument for each.

Power-on order
--------------

1. The device loads its configuration from flash (the primary image, or the golden image if the
   primary fails), as the Configuration flash document describes.
2. por holds every domain while rst_n is low or either PLL has not locked. The oscillator must run
   for the PLLs to lock. rst_n can rise at any time, and if it is high from the start, the PLL lock
   alone times the release.
3. por is released 16 oscillator cycles (640 ns) after both PLLs have locked and rst_n is high.
4. In the core_clk domain the core reset is released on the third core edge. The lanes clear their
   tags for 256 cycles, and the table stays marked invalid until the host initialises it.
5. In the sdram_clk domain each controller leaves reset, waits 200 us with CKE high, precharges all
   banks, gives eight refreshes and writes the mode register. STATUS then shows initialisation done
   for each channel.
6. On the result link the start sequence starts the bank 3 edge clock and divider, and the transmit
   reset is released. The link sends idle words.
7. On the receive link, once the forwarded clock has toggled 8 times at rx_clk / 8, the start
   sequence restarts the bank 6 edge clock, the receive reset is released and training begins. The
   link state in STATUS reaches ready when training ends.
8. The host reads STATUS (PLLs locked, both channels initialised, link state), writes the profiles
   and initialises the table (Policer interface, sections Register map and Table valid and bulk
   initialisation).

The clock frequencies above are not all met. core_clk reaches 86.10 MHz against 90 on the best
routed seed, which is listed in the README's known issues.
