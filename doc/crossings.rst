Clock Crossings
===============

The image runs on six clocks that are unrelated to each other as far as the tools know. Data moves
between them through a small set of structures in ``rtl/common`` and ``rtl/link``: the dual-clock
FIFO ``async_fifo`` (pointers in Gray code, words in LUT RAM), its block RAM form
``link_ebr_fifo``, the handshake ``link_mailbox``, the bit synchroniser ``sync_bits`` and the reset
synchroniser ``reset_sync``. This document lists every crossing of the image with its
synchroniser, the property that makes it safe and the test or check that covers it. The rows are
numbered as in the table of the specification, section Clock crossings, and as in the list
``tests/cases/crossings.csv`` that ``make check-crossings`` compares with the synthesized netlist.
A letter marks each path of one row.

Domains
-------

.. list-table::
   :header-rows: 1
   :widths: 12 20 12 56

   * - Domain
     - Clock net
     - Period
     - Source
   * - rx
     - ``rx_clk``
     - 8 ns
     - forwarded link clock divided by CLKDIVF, stops when the link is lost
   * - tx
     - ``tx_clk``
     - 8 ns
     - PLL0 CLKOP divided by CLKDIVF
   * - sdram
     - ``sdram_clk``
     - 8 ns
     - PLL0 CLKOS
   * - core
     - ``core_clk``
     - 11.1 ns
     - PLL1 CLKOP
   * - qspi
     - ``qspi_sclk``
     - 20 ns or more
     - host SCLK, both edges, running only inside a transfer
   * - osc
     - ``osc_25m``
     - 40 ns
     - board oscillator, which makes power-on reset

The PLL lock outputs and the reset and CS# pins have no clock. ``sdram_clk_shifted`` drives only
the SDRAM clock pins, and the check finds no logic crossing into it. tx and sdram come from the
same PLL and core from a second PLL on the same oscillator, so these three clocks keep a fixed
frequency ratio. The design does not rely on that, and every crossing between them is synchronised
as if the clocks were unrelated.

Kinds of crossing
-----------------

.. list-table::
   :header-rows: 1
   :widths: 12 24 40 24

   * - Kind
     - Synchroniser
     - Property relied on
     - Routed bound
   * - gray
     - ``sync_bits``, two stages
     - The code is a register and moves by at most one step per source cycle, so a sample taken
       while it changes is the old or the new value.
     - skew between the bits below the shorter of the source and destination periods
   * - fifo-data
     - none on the data, the pointer is a gray row
     - A LUT RAM word is written in the cycle that moves the write pointer, and the reader uses it
       only after the pointer has passed two stages. The writer's room check uses the synchronised
       read pointer, so it never reaches a word that is still to be read.
     - data settled within two destination periods
   * - ram
     - none, the pointer is a gray row
     - The same for a block RAM written on one clock and read on the other, which also keeps
       every read at least two read cycles away from the write of its address.
     - inside the block RAM, no routed path
   * - mailbox
     - ``link_mailbox``, a toggle each way through two stages
     - The held register changes only when the last value has been acknowledged, and the
       destination takes it only after the toggle has passed two stages.
     - data settled within two destination periods
   * - held
     - a toggle through two stages (row 21) or none (row 22)
     - The QSPI holding registers change only at the SCLK edge that flips their toggle, at most
       once every eight SCLK periods (160 ns at 50 MHz), and the core takes them within four core
       cycles. The read register is loaded by the core before the shift register takes it.
     - two core periods (row 21), one core period (row 22)
   * - toggle, bit, level
     - ``sync_bits``, two or three stages
     - A single register bit, or a level held for longer than two destination periods.
     - none
   * - reset
     - ``reset_sync``, two or three stages, and the register after it in each link
     - Asserted at once, released on the destination clock.
     - none
   * - por
     - none
     - Only for the three SCLK event toggles. Each has its next state equal to its reset value at
       every SCLK edge that the release of power-on reset can meet (section Power-on reset taken
       directly).
     - none
   * - sampled
     - none
     - Only for ``ignore`` on SCLK, which takes power-on reset as data and stays set until CS#
       rises, so a transfer that sees the reset at any edge posts nothing.
     - none
   * - primitive
     - none
     - Control inputs of ECLKSYNCB, CLKDIVF and DELAYF, driven by a sequence that stops the edge
       clock around the divider reset.
     - none

Crossings
---------

The last column names the top-level tests (``make test-tb``), benches and checks that exercise
each crossing. The top-level testbench runs the forwarded clock from its own source with a drift
of up to 200 ppm, and the unit benches run the core clock at 11.112 ns against 8 ns, so the
pointers and handshakes cross at every phase. Simulation has no model of metastability, so the
tests check the protocol of a crossing and never its synchroniser stages. The stages are checked
in the netlist by ``make check-crossings`` and in routed timing by ``make crossing-delays``.

.. list-table::
   :header-rows: 1
   :widths: 6 10 20 26 38

   * - Row
     - From, to
     - What crosses
     - Synchroniser (instance)
     - Covered by
   * - 1a, 1b, 1c
     - rx, core
     - commit records, one per accepted frame
     - ``u_rx_link.u_fifo.u_commit``, 16 x 5 LUT RAM, gray pointers both ways
     - ``make test-link`` (tb_rx_link, drifting clock, clock lost in mid-frame), smoke,
       short_frames, stalls, lost_forwarded_clock
   * - 2
     - rx, core
     - receive FIFO words
     - ``u_rx_link.u_fifo.even_bank`` and ``odd_bank``, read only below the committed pointer
     - as row 1, and lost_forwarded_clock for the committed words kept across the loss
   * - 3a, 3b, 3c
     - rx, core
     - link error counters
     - ``u_rx_link.u_status_mailbox``
     - crc_errors, crc_storm, statistics_counters
   * - 4
     - rx, core
     - link ready
     - ``u_rx_link.u_state_core_sync``
     - lost_forwarded_clock, rx_reset_refuses_frames, interrupt_sources
   * - 5
     - rx, core
     - rx_clk / 8 toggle for loss detection
     - ``u_rx_link.u_activity_sync``, three stages
     - lost_forwarded_clock, ``make test-link``
   * - 6
     - core, rx
     - words taken from each bank (credit)
     - ``u_rx_link.u_taken_rx_sync``, two 16-bit Gray counts
     - stalls, commands_under_backpressure, the full-length runs (credit back at 30 % misses)
   * - 7
     - core, rx
     - host retrain request
     - ``u_rx_link.u_retrain_sync`` on ``retrain_hold != 0``
     - rx_reset_refuses_frames (retrain in traffic). Logic precedes the first stage (see Findings)
   * - 8
     - core, rx
     - clock lost
     - ``u_rx_link.u_down_sync`` on ``clock_down``, which the register ``rx_rst`` takes on rx_clk
     - lost_forwarded_clock, rx_reset_refuses_frames, first_cycle_after_reset, the netlist check
       (only power-on reset sets ``rx_rst`` asynchronously)
   * - 9a, 9b, 9c
     - rx, tx
     - last accepted sequence, result ack and gap flag
     - ``u_rx_link.u_header_mailbox``
     - result_frame_corruption, crc_errors, ``make test-link``
   * - 10a, 10b, 10c
     - rx, tx
     - drop report ranges
     - ``u_rx_link.u_drop``, 16 x 32 LUT RAM
     - crc_errors, crc_storm, malformed_frames, rx_reset_refuses_frames
   * - 11
     - rx, tx
     - link ready
     - ``u_rx_link.u_state_tx_sync``, bit 0
     - lost_forwarded_clock, first_cycle_after_reset
   * - 12
     - core, tx
     - words taken from each bank (credit in result headers)
     - ``u_rx_link.u_taken_tx_sync``
     - every top-level test through the DPU model's credit, and the full-length runs
   * - 13
     - core, tx
     - clock lost, reported as link state down
     - ``u_rx_link.u_state_tx_sync``, bit 1
     - lost_forwarded_clock
   * - 14a, 14b, 14c
     - core, tx
     - result words
     - ``u_tx_link.u_results``, two EBR banks, a gray pointer per bank each way
     - ``make test-link`` (tb_tx_link), result_rate_full_load, tx_reset_mid_traffic
   * - 15
     - core, tx
     - host tx reset (CONTROL bit 1)
     - ``u_clock_reset.u_tx_reset``, then ``u_tx_link.u_tx_rst_sync``
     - tx_reset_mid_traffic, tx_reset_port_closed, first_cycle_after_reset
   * - 16a, 16b, 16c
     - core, sdram
     - requests, per channel
     - ``u_sdram_[ab].u_core.u_req_fifo``, 16 deep LUT RAM
     - ``make tb-selftest`` (channel bench), ``make sdram-smoke``, hot_bucket_miss,
       set_thrash_parked. The simulation assertion "request staged into a full FIFO" in
       ``sdram_core`` guards the writer's room check
   * - 17a, 17b, 17c
     - sdram, core
     - completions, per channel
     - ``u_sdram_[ab].u_core.u_cpl_fifo``
     - as row 16
   * - 18
     - sdram, core
     - three-bit epoch, per channel
     - ``u_sdram_[ab].u_core.u_epoch_sync``
     - sdram_reset_burst, sdram_reset_mid_traffic, evict_refill_under_reset, and the message
       model of ``make model`` for the epoch rule
   * - 19
     - sdram, core
     - initialisation done, per channel
     - ``u_sdram_[ab].u_core.u_init_sync`` on ``state == ST_RUN``
     - sdram_reset_port_closed (STATUS bits 4 and 5), interrupt_sources. Logic precedes the
       first stage (see Findings)
   * - 20
     - core, sdram
     - host sdram reset (CONTROL bit 0)
     - ``u_clock_reset.u_sdram_request_sync``, then ``u_sdram_reset`` and each channel's
       ``u_reset``
     - sdram_reset_mid_traffic, sdram_reset_burst, sdram_reset_port_closed
   * - 21a, 21b
     - qspi, core
     - register writes, read requests and the end of each word read
     - ``u_qspi.u_write_sync``, ``u_read_sync``, ``u_done_sync``, and the holding registers
       ``write_address``, ``write_data`` and ``read_address``
     - ``make tb-selftest`` (host bench), register_map, qspi_reset_edges, flash_update,
       statistics_counters
   * - 22
     - core, qspi
     - register read data
     - ``u_qspi.read_value`` into ``shift_out`` on the falling SCLK edge
     - register_map (reads at 50 MHz), statistics_counters, and the routed bound below
   * - 23
     - osc, every domain
     - power-on reset
     - see Resets below
     - power_on_reset_mid_traffic, register_map (reset through the pin), ``make fourstate``
   * - 24a to 24f
     - rx and tx, core
     - running counts of the statistics unit
     - ``u_statistics.u_rx_mailbox`` and ``u_tx_mailbox``
     - ``make stats-test`` (the rx clock stops, and tx_clk runs at 7,994 ps against core_clk at
       11,112 ps), statistics_counters
   * - 25a, 25b
     - PLL lock, osc and core
     - both PLLs locked
     - ``u_clock_reset.u_lock_sync`` and ``u_qspi.u_ready_sync`` on the AND of both locks
     - none. The PLL stand-in of the testbench never drops lock, so no test loses it
   * - 26
     - core, tx
     - the transmit edge clock has started
     - ``u_tx_link.u_reset``
     - every top-level test starts the transmitter once. No test restarts it
   * - 27a, 27b
     - core or rx, clock and delay primitives
     - edge clock stop, divider reset, delay line load and move
     - ``link_clock_start`` in both links, ``rx_link_train``
     - lost_forwarded_clock (the receive edge clock restarts), ``make test-link``

The flash window runs on ``core_clk`` and has no crossing of its own. The host reaches it through
rows 21 and 22, and its pins are timed from the flash clock that it makes from a core register
(Configuration flash, section Pin timing).

Resets
------

Each reset is made by ``reset_sync``, which sets its stages at once from the asynchronous input
and clears them one per destination clock edge. The rx and tx link resets end in one more
register, and the core reset in its kept last stages. The table gives every instance with the
number of edges that its release takes.

.. list-table::
   :header-rows: 1
   :widths: 30 14 30 26

   * - Instance
     - Domain
     - Asserted by
     - Test
   * - ``u_clock_reset.u_pin_sync`` (3 stages)
     - osc
     - reset pin
     - power_on_reset_mid_traffic
   * - ``u_clock_reset.u_core_reset`` (2 stages) and the kept last stages ``core_rst`` and
       ``core_rst_copy``, 3 edges in all
     - core
     - power-on reset or the drain's core reset hold
     - core_reset_mid_traffic, core_reset_first_cycle
   * - ``u_core.u_por_sync``, ``u_core.u_sweep.u_por_sync``, ``u_statistics.u_core_por``,
       ``u_qspi.u_por_sync`` (3 stages each)
     - core
     - power-on reset
     - power_on_reset_mid_traffic, register_map
   * - ``u_clock_reset.u_sdram_reset`` (3 stages), then ``u_sdram_[ab].u_core.u_reset`` (3
       stages), 6 edges in all
     - sdram
     - power-on reset or the synchronised CONTROL bit 0
     - sdram_reset_mid_traffic
   * - ``u_sdram_[ab].u_core.u_core_por`` and ``u_sdram_por``, ``u_rx_link.u_core_por``,
       ``u_tx_link.u_core_por``, ``u_statistics.u_mailbox_por`` (2 stages each)
     - core and sdram
     - power-on reset
     - power_on_reset_mid_traffic
   * - ``u_clock_reset.u_tx_reset`` (3 stages), then ``u_tx_link.u_tx_rst_sync`` (2 stages)
       into the register ``u_tx_link.rst``
     - tx
     - power-on reset or CONTROL bit 1
     - tx_reset_mid_traffic
   * - ``u_tx_link.u_reset`` (3 stages), and the register ``rst`` after it, 4 edges in all
     - tx
     - power-on reset or the edge clock not yet started, which also set ``rst`` at once
     - every top-level test
   * - ``u_rx_link.u_tx_por``, ``u_tx_link.u_tx_por``, ``u_statistics.u_tx_por`` (2 stages each)
     - tx
     - power-on reset
     - power_on_reset_mid_traffic
   * - the register ``u_rx_link.rx_rst``, which takes ``u_rx_link.u_rx_por`` on rx_clk, 3 edges
       in all
     - rx
     - power-on reset at once, and on rx_clk the clock lost (row 8), a retrain (row 7) or an
       error storm
     - lost_forwarded_clock, por_with_clock_stopped, por_release_on_clock_edges
   * - ``u_rx_link.u_rx_por``, ``u_statistics.u_rx_por`` (2 stages each)
     - rx
     - power-on reset
     - power_on_reset_mid_traffic

Power-on reset taken directly
-----------------------------

Every flip-flop on ``core_clk``, ``sdram_clk``, ``tx_clk`` and ``rx_clk`` that power-on reset
clears takes the copy of its own unit and clock from the table above, which is released on a clock
edge. Among them are the crossing FIFO pointers, the mailboxes, the sequence numbers, the resend
buffer's numbering and the epoch. Each side of a crossing is released by its own clock. A copy is
released no later than the domain reset of its clock: on core_clk after 2 or 3 edges against the
core reset's 3, on sdram_clk after 2 against 6, on tx_clk after 2 against 4 and on rx_clk after 2
against 3. Every write and read enable of a crossing comes from a register that the same copy or
that domain reset clears, so no enable is high at an edge at which its pointer is still held, and
no pointer moves while power-on reset holds its side. An enable can be high during a domain reset
alone, for example the push of a commit record for a frame accepted just before an rx reset, or
the write of a request that an SDRAM channel took in the first cycle of a core reset. The pointer
that it moves is then one that the domain reset does not clear.

Power-on reset itself reaches the reset synchronisers, the kept last stages of the core reset,
the register ``u_rx_link.rx_rst``, the register ``u_tx_link.rst``, the three SCLK toggles below,
and ``ignore``, which samples it as data. The check fails if it reaches any other flip-flop of
the four domains above. ``rx_rst`` and the transmit link's ``rst`` are set by it at
once and can see it end within their recovery time while their clock runs. Each stays set anyway,
because its D input is still 1 for at least two more edges. For ``rx_rst`` that input is
``u_rx_link.u_rx_por``, which the same power-on reset set, and it also holds ``rx_rst`` until the
clock-lost synchroniser has passed a value taken after the reset. For the transmit ``rst`` the set
input stays asserted after power-on reset until the edge clock has started, and its D input is
then the last stage of ``u_tx_link.u_reset``, which the same request set. The last stages of the
core reset load ``u_core_reset`` in the same way. Neither link register is set asynchronously by
anything else while its clock runs. The clock-not-started flag of the transmit link rises only with
power-on reset, and a lost forwarded clock reaches ``rx_rst`` only through row 8.

Three flip-flops take power-on reset directly on SCLK (row 23j). SCLK runs only inside a
transfer, so in most cases no edge is near the release. A transfer can run while power-on reset
ends, and each toggle then keeps its next state equal to its reset value (0) at every edge that
the release can meet:

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Register
     - Toggles on
     - At an edge near the release
   * - ``write_toggle``
     - ``write_done``, the last nibble of a write word, from the seventh SCLK edge of a transfer
     - At the first edge of a transfer it cannot toggle. At a later edge of a transfer in which
       an earlier edge saw power-on reset, ``ignore`` is set and holds ``write_done`` low.
   * - ``read_toggle``
     - ``read_start`` at the sixth edge, ``read_next`` from the eleventh edge
     - The same, with ``reading`` held low by ``ignore``.
   * - ``done_toggle``
     - ``word_read`` from the eleventh edge
     - The same, with ``reading`` held low by ``ignore``.

``ignore`` is cleared only while CS# is high, so a transfer that met power-on reset at any edge
posts nothing. A transfer whose first edge falls after the release runs normally, because its
toggles are already out of reset and its command is still to come.

Power-on reset is also read as data by the QSPI shift logic (row 23k), which samples it into
``ignore`` to ignore a transfer that meets it. This is described in Policer interface, section
Protocol. ``ignore`` does not keep its reset value. Once set it loads ``ignore`` OR power-on reset,
which is 1 whatever the reset does, so the release matters only at the first edge of a transfer.
Whichever value it settles to there, the transfer either posts nothing or runs normally.

Read answer margin
------------------

A read request leaves the QSPI port at a rising SCLK edge, and the shift register loads the answer
at the falling edge 4.5 SCLK periods later, 90 ns at 50 MHz. A statistics read is the slowest
answer. It takes up to two core cycles for the request to reach the first synchroniser stage's
sample, two stages, the read event and three cycles in the statistics unit, seven core cycles
(77.8 ns) in all when the first stage misses the edge. That leaves 12.2 ns for the routed delay of
the request toggle to its first stage and of ``read_value`` to ``shift_out``. The target
``make crossing-delays`` bounds row 22 by one core period (11.1 ns), and row 21a's delay adds to
it.

Checking the netlist
--------------------

You run ``make check-crossings`` after ``make synth``. It reads the synthesized netlist
``build/top/policer_top.json`` with ``scripts/check_crossings.py``, and CI runs it after synthesis.
With its self-test it takes under a minute and a half. You can also give the script a routed nextpnr
netlist. It finds every flip-flop, RAM port or primitive input whose value comes, directly or
through logic, from a flip-flop or RAM of another domain, or from the PLL lock outputs. A LUT RAM
counts as a source in its write clock's domain. Asynchronous reset inputs are checked too, and there
a pin counts as a source. Each such input must match one row of the list. A row gives the kind, the
source and destination domains, a regular expression for the source registers and one for the
destination, whether logic may lie between them, the routed bound and a short description. The
expressions are searched in the cell name, in every name of the net on its output, and in the cell
name joined to its RTL line (``cell@file:line``). Synthesis names many flip-flops after a net
further down their fan-out, so the line of the ``always_ff`` block is sometimes the only mark of the
register that a cell came from.

A synchroniser row without logic (kind gray, toggle, bit or level) leaves the source expression
empty. It is matched by its destination, which must be the first stage of a synchroniser, and by its
source domain, and the crossing must come from exactly one register of that domain. The name of that
register is not checked, because synthesis can name it after any net that it reaches. In the
synthesized netlist of commit c654947, for example, the state bits behind channel A's initialisation
done are named in ``u_sdram_a.u_core.u_ctrl``, while channel B's are named
``u_sdram_b.u_core.u_req_fifo.rd_en_...`` after the request FIFO's read enable, which their decode
also drives. Every other row apart from the ram rows names its sources, because there the sources
bound a logic cone or tell one crossing from another into the same registers. Such an expression
names the register or its RTL line alone, without the instance prefix of the cell name, which is the
part of the name that synthesis changes. The check refuses a list in which such a row has an empty
source.

The check fails on:

* a crossing that no row names,
* a crossing into a synchroniser kind (gray, toggle, bit, level) whose destination is not a first
  stage, which means a flip-flop that drives only flip-flops of its own clock with no logic
  between,
* a crossing with logic or more than one source register where the row allows none,
* a block RAM written and read on different clocks that no ram row names,
* a row that the netlist does not contain,
* a netlist or list that it cannot read, a row with logic or of a capture, reset, por or
  primitive kind that names no source, a por row into ``core``, ``sdram``, ``tx`` or ``rx``, or a
  cell type that it does not model.

Yosys gives both stages of ``sync_bits`` the name of its array ``stage``, so only the structure
tells the first stage from the second. A removed first stage therefore shows as a destination that
is not a first stage. Data inputs from pins are left to the interface timing and are not checked.
Rows are matched in list order.

``scripts/test_check_crossings.py`` first gives the six registers behind channel B's epoch and
initialisation-done synchronisers, and the nets on their outputs, unrelated names, and fails unless
the check still passes. It then plants twelve faults in copies of the netlist and the list, and
``make check-crossings`` fails unless each one is caught:

* the link ready synchroniser without its first stage,
* two epoch bits mixed in a LUT before their first stage,
* channel B's initialisation-done synchroniser without its first stage,
* an epoch bit taken on ``core_clk`` by a flip-flop that is named like the first stage and feeds
  a LUT,
* the same bit taken by a plainly named flip-flop,
* an epoch bit fed into a free input of channel B's initialisation-done decode,
* a core_clk flip-flop of the receive link reset straight from power-on reset instead of from the
  link's core copy,
* an sdram_clk flip-flop of channel A reset straight from power-on reset instead of from the
  channel's sdram copy,
* the list with a por row into the core domain,
* the list without the epoch row,
* the list with a row for a synchroniser that does not exist,
* a netlist cut short.

Nineteen rows name a register by its RTL line, in ``rx_link.sv``, ``rx_link_fifo.sv``,
``link_mailbox.sv``, ``link_clock_start.sv``, ``reset_sync.sv``, ``clock_reset.sv``,
``sdram_core.sv``, ``sdram_ctrl.sv`` and ``qspi_port.sv``. Rows 23a to 23d take every stage of
``reset_sync`` and the kept last stages of the core reset by their line, because synthesis names
some of those flip-flops after nets of other units. An edit that moves such a line makes the check fail until
the row is updated.

When you add or change a crossing in the RTL, add its row to the list from your reading of the
RTL, run ``make check-crossings`` and add the row to the specification's table. A row that the
check cannot match tells you that the netlist differs from what you read, and you should find out
why before you change the pattern.

Routed delays
-------------

``make crossing-delays`` measures the rows in a routed netlist. You name it with ``ROUTED``, and it
defaults to ``build/top/routed_$(SEED).json`` after ``make pnr-seeds``. The target is part of
``make full``. nextpnr reads the routed netlist back with only its global and edge clock routes
removed, routes those again, finds every other net routed (the target fails unless its log shows
``Routing 0 arcs``) and writes its report with ``--detailed-timing-report``. That report gives, for
every register input, the arrival from the launching flip-flop's clock-to-out through routing and
logic, which is the delay that each bound needs. ``scripts/crossing_delays.py`` first runs the
crossing check on the routed netlist, then takes each row's loads from the report and checks its
bound. ``scripts/test_crossing_delays.py`` then plants three late or missing figures and a report
without net timings, and the target fails unless each is caught. It also gives made-up loads to
each Gray row whose source clock is faster, with a skew between the two periods that must fail and
one below both that must pass, and ``make test`` runs these cases alone, without a routed netlist.

nextpnr reports a path between two clocks and never judges it. It sets a period only for paths whose
launch and capture clocks are the same net, and it prints the worst delay of each other clock pair
as ``Max delay`` without a pass or fail. An 18.27 ns path into an 8 ns clock leaves a run without an
error. ``set_false_path`` in an SDC file only prints the warning
``set_false_path ... does not do anything(yet)``, and the constraint file has no form for it. The
run record Routed crossing delays gives the lines.

The figures leave out the following:

* Clock routing and clock skew, which nextpnr's timing does not count. The two ends of a crossing
  are on unrelated clocks, so skew changes no bound here.
* The write of a LUT RAM. nextpnr times its output only from the read address, so for fifo-data
  rows the script adds the LUT RAM's write-clock-to-output and takes away the clock-to-out and
  read-address delay that nextpnr already counts (0.142 ns in all, Trellis timing database, speed
  grade 8). This is an upper bound, because it assumes no routing before the read address.
* The write-to-read path inside a block RAM, which has no routed delay.
* The launch of a load that logic from several domains reaches. nextpnr's report names one launch
  clock for each net, so for such a load (column mixed) the script takes the largest arrival from
  any domain, which is again an upper bound.
* Corners. nextpnr takes the largest of the database's three figures for each delay, for speed
  grade 8 only.

The settle column gives, for each synchroniser, the least time between the arrival at its second
stage and the next destination clock edge. That is the time the first stage has to resolve.

Figures
-------

The figures below come from the routed netlist of seed 2 of the sixth whole-image run (commit
60c1328, ``make pnr-seeds``), read by ``make crossing-delays`` with the scripts and list of commit
6147042. Every bounded row is within its bound. The full table is in the run record Routed crossing
delays.

.. list-table::
   :header-rows: 1
   :widths: 8 14 12 12 14 12 28

   * - Row
     - From, to
     - Worst ns
     - Skew ns
     - Bound ns
     - Settle ns
     - What
   * - 1a
     - rx, core
     - 2.18
     - 0.76
     - skew 11.11
     - 8.28
     - commit FIFO write pointer
   * - 1c
     - rx, core
     - 4.68
     -
     - 22.22
     -
     - commit records
   * - 6
     - core, rx
     - 2.14
     - 0.77
     - skew 8.00
     - 6.15
     - words taken per bank
   * - 9a
     - rx, tx
     - 3.42
     -
     - 16.00
     -
     - header mailbox data
   * - 10c
     - rx, tx
     - 1.85
     -
     - 16.00
     -
     - drop report ranges
   * - 12
     - core, tx
     - 3.09
     - 0.88
     - skew 8.00
     - 5.35
     - words taken per bank
   * - 14a
     - core, tx
     - 2.14
     - 0.80
     - skew 8.00
     - 5.99
     - result FIFO write pointers
   * - 16c
     - core, sdram
     - 3.55
     -
     - 16.00
     -
     - requests
   * - 17c
     - sdram, core
     - 5.41
     -
     - 22.22
     -
     - completions
   * - 18
     - sdram, core
     - 0.96
     - 0.23
     - skew 11.11
     - 9.60
     - epoch
   * - 20
     - core, sdram
     - 1.37
     -
     -
     - 2.89
     - host sdram reset
   * - 21b
     - qspi, core
     - 11.52
     -
     - 22.22
     -
     - holding registers, upper bound (mixed)
   * - 22
     - core, qspi
     - 3.18
     -
     - 11.11
     -
     - register read data, upper bound (mixed)

The worst skew of any Gray code is 0.88 ns (row 12) against 8 ns, and the worst settled data
arrives at 11.52 ns (row 21b, an upper bound) against 22.22 ns. For the read answer, row 21a's
1.41 ns and row 22's 3.18 ns make 4.59 ns of the 12.2 ns margin.

Findings
--------

These were found while the list was written from the RTL and checked against the netlist. None
has been fixed here, because each needs a change to RTL or to the floorplan that other work owns.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Row
     - Finding
     - Consequence
   * - 7
     - The retrain request is synchronised as ``retrain_hold != 0``, the OR of a four-bit down
       counter, so logic precedes the first stage. When the counter steps from 8 to 7, 4 to 3 or
       2 to 1 the OR can glitch low.
     - A sampled glitch drops ``retrain_at_rx`` for one rx cycle in the middle of a retrain, so
       the receive domain leaves reset for a cycle and enters it again. Registering the OR on
       ``core_clk`` would remove it.
   * - 19
     - Initialisation done is the decode ``state == ST_RUN`` of the controller's three-bit state,
       so logic precedes the first stage. The step from ST_PRECHARGE (011) to ST_REFRESH (100)
       can pass through 110, which is ST_RUN. Synthesis keeps this encoding, because it does not
       take ``state`` for an FSM.
     - A sampled glitch shows a channel as initialised in STATUS for one core cycle and can raise
       the initialisation interrupt early. No lane uses the bit. Registering the decode would
       remove it.
   * - 20
     - The two stages of ``u_sdram_request_sync`` are placed 41 columns and 62 rows apart in
       the routed netlist, so the first stage has 2.89 ns of its 8 ns to settle.
     - The mean time between failures of this synchroniser is far lower than that of the others,
       whose first stages keep 5.3 ns or more. Nothing keeps a synchroniser's stages together in
       the floorplan.
   * - 25
     - Loss of PLL lock has no test, and both lock outputs are combined in a LUT before each
       synchroniser.
     - The AND of two levels can only be late or early by the time one lock output takes to
       change, so the LUT is harmless. The lack of a test stays.
   * - all
     - Rows with logic and rows of the capture, reset and primitive kinds still match on
       register names, and eight destination expressions join an instance prefix to an RTL line.
     - A synthesis run that names such a register after a net of another instance makes the
       check fail until the expression is changed. It fails loudly and never passes a crossing
       that it has not matched.
   * - 21b
     - The QSPI holding registers reach 1,850 core flip-flops through logic.
     - Those read in the cycle of a register event, or captured every cycle and used only then,
       are safe. The loads have not been traced one by one.
