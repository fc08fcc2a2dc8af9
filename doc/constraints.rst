Timing constraints
==================

The whole image has one constraint file, ``constraints/policer.lpf``. It places every port, sets
its I/O standard and pin options, and gives a frequency to the three clocks that enter on pins.
nextpnr derives every other clock through the PLLs, edge clock buffers and dividers, so no
internal net carries a frequency of its own. The two SDC files in ``flow/`` serve only the
out-of-context runs of single units. The pin and bank plan behind the file is described in the
Policer specification, section Pin plan, and in the pin table.

Clock frequencies
-----------------

.. list-table::
   :header-rows: 1
   :widths: 32 12 56

   * - Constraint
     - Value
     - Reason
   * - ``FREQUENCY PORT "osc_25m"``
     - 25 MHz
     - the board oscillator. nextpnr derives tx_eclk (250 MHz), sdram_clk and sdram_clk_shifted
       (125 MHz) and core_clk (90 MHz) through the two PLLs, and tx_clk (125 MHz) through the
       bank 3 divider.
   * - ``FREQUENCY PORT "rx_clk_p"``
     - 250 MHz
     - the DPU's forwarded clock. nextpnr derives the bank 6 edge clock (250 MHz) and rx_clk
       (125 MHz).
   * - ``FREQUENCY PORT "qspi_sclk"``
     - 50 MHz
     - the host's highest SCLK. The shift logic uses both edges, so its rising-to-falling paths
       are timed in half a period (10 ns).

The log of every routed run lists the derived clocks ("Derived frequency constraint"). Seed 2 of
the sixth run (commit 60c1328, ``make pnr-seeds``) derived all ten and gave no warning of an
unconstrained clock. The ``FREQUENCY_PIN`` attributes on the two PLLs in ``clock_reset`` record the
intended frequencies in the netlist. The PLL settings themselves are checked against the device's
ranges and the wanted outputs by elaboration-time assertions in the same module.

Pin settings
------------

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Ports
     - Setting
     - Reason
   * - every port
     - ``LOCATE`` to its pin
     - the pinout is frozen. Each LVDS pair names only its P pin, and a comment gives the N pin,
       which ``make test-pins`` compares with the device database.
   * - rx_clk_p, rx_data_p
     - ``IO_TYPE=LVDS DIFFRESISTOR=100``
     - the on-die 100 ohm termination of bank 6, so the board fits none
   * - tx_clk_p, tx_data_p
     - ``IO_TYPE=LVDS``
     - true LVDS drivers on A/B sites of bank 3, terminated at the DPU
   * - SDRAM pins of both channels
     - ``IO_TYPE=LVCMOS33 SLEWRATE=FAST``
     - 125 MHz edges. The budget in the SDRAM interface timing document assumes the fast output
       buffer.
   * - rst_n, qspi_cs_n, flash_cs_n
     - ``PULLMODE=UP``
     - an undriven reset pin leaves the device running, an absent host leaves the port deselected,
       and the flash stays deselected until the flash window drives its select
   * - osc_25m, irq_n, qspi_sclk, qspi_io, flash_io
     - ``IO_TYPE=LVCMOS33``
     - 3.3 V banks. irq_n is driven as an open drain by its output enable and needs a pull-up on
       the board.
   * - configuration
     - ``SYSCONFIG CONFIG_IOVOLTAGE=3.3 MASTER_SPI_PORT=DISABLE SLAVE_SPI_PORT=DISABLE
       SLAVE_PARALLEL_PORT=DISABLE``
     - the configuration banks run at 3.3 V, and the flash pins become user I/O after
       configuration so that the flash window can reach the flash

Out-of-context runs
-------------------

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - File
     - Clocks
     - Used by
   * - ``flow/ooc_core.sdc``
     - clk at 8.333 ns (120 MHz)
     - ``make ooc-top`` for the dispatcher, the profile table and the result merge, and
       ``make flash-ooc``
   * - ``flow/ooc_qspi_port.sdc``
     - clk at 8.333 ns, qspi_sclk at 15.0 ns (66.7 MHz)
     - ``make ooc-top`` for the QSPI port

Each target is the image's frequency with a third in hand (90 and 50 MHz), because a unit placed
alone routes shorter than it does inside the full image. Other unit runs set their frequency in
their make files or in a small clock script or SDC file of their testbench folder. The meter lane
and the sweep run at 120 MHz, and the SDRAM channel, the links and the statistics unit's link
clocks at 166 MHz. These runs judge a unit's logic only. Whole-image timing
comes from ``make pnr`` and ``make pnr-seeds``.

What nextpnr does not constrain
-------------------------------

- Paths outside the pins. The file has no input or output delay constraints, because nextpnr does
  not time the board. The pin budgets are in the I/O timing budgets document, and
  ``make io-timing`` reads their routed terms from a run.
- Paths between clocks. nextpnr reports the longest path between each pair of clocks and checks
  none of them, because the clocks are unrelated. Every such path is a crossing of the
  clock-crossing list. The rule that the bits of one crossing arrive within the shorter of its
  source and destination periods of each other is stated in the Policer specification, section
  Clock crossings.
- The release of asynchronous resets. por and the domain resets reach their registers as
  asynchronous sets and resets, and nextpnr reports the por paths as paths from osc_25m without
  checking them. por itself reaches the reset synchronisers, the set of the two link resets
  (rx_rst and the transmit link's rst, whose D input is still 1 from their synchroniser when por
  ends), the three SCLK toggles of the QSPI port and, as data, its ignore flag. Every other
  register takes a copy released on its own clock (clock and reset plan, section Resets).
- The clock networks. nextpnr gives the global and edge clock networks no delay, so clock skew
  inside the device and the insertion delay of a clock from its pin are not in any figure it
  reports.
- The delay lines. The taps of DELAYF (receive training) and DELAYG (40 taps on the forwarded
  result clock) are not modelled.
- The path through USRMCLK to the CCLK pin of the flash.

The constraint file declares no false path and no multicycle path, and nextpnr applies none, so
every path inside one clock is timed in one period (half a period between the two edges of
qspi_sclk).
