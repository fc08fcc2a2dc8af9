# Release checks: coverage, netlist smoke test and four-state run

The runs were made on commit b5129dd, checked out into a separate worktree, with `mk/release.mk`,
`tb/fourstate/` and `tb/netlist/` of this change added to it. The machine was shared with other
long runs, and every command was limited to three cores, so the times below are wall-clock times
under load.

## Line coverage

`make tb-coverage` built the testbench and ran the 46 entries of the test list in 79 min. It
reported 43 passed and 3 failed, and all three failures were expected (the known miss
`core_reset_mid_traffic` and the two deliberate faults). The design reaches 99.0 % of its lines
(2,822 of 2,850) against the sign-off figure of 90 %.

| File | Lines hit | Coverage |
|---|---|---|
| rtl/link/rx_link_train.sv | 184 of 197 | 93.4 % |
| rtl/core/policer_core.sv | 46 of 48 | 95.8 % |
| rtl/core/sweep_engine.sv | 93 of 97 | 95.9 % |
| rtl/lane/meter_step.sv | 77 of 80 | 96.2 % |
| every other file | | 99.0 % or more |

Among the newer units, `statistics.sv` and `qspi_port.sv` are fully covered. Two lines are never
reached:

* `dispatch.sv` line 222, the last `return` of `target_free`, for a target that is neither a lane
  nor the error path. No test forms such a target.
* `flash_window.sv` line 256, the `default` branch of the sequencer's state case, which only an
  illegal state would take.

Verilator counts statement lines only, so declarations, continuous assignments and most
conditions are not part of the figure.

## Netlist smoke test

`make netlist-smoke` synthesizes the image with `flow/synth.ys`, with the signals that the
testbench reads through the hierarchy kept, and writes the flattened netlist. Synthesis took
1,785 s (13 min of processor time) and gave the cells below. These counts include the kept trace
logic, so they are not the image's figures.

| Cell | Count |
|---|---|
| LUT4 | 56,866 |
| TRELLIS_FF | 60,596 |
| CCU2C | 3,389 |
| TRELLIS_DPR16X4 | 2,453 |
| DP16KD | 174 (92 at 18 bits, 8 at 9 bits, 74 at 36 bits) |
| MULT18X18D | 70 |
| TRELLIS_IO | 64 |

All 84 kept signals survived synthesis under their RTL names, and the wrapper was written. The
netlist has 1.48 million lines (62 MB). The first two attempts to build the testbench on it
stopped on errors, each fixed before the next:

| Attempt | Stopped on | Fix |
|---|---|---|
| 1 | `Parameter not found: 'CLKOP_TRIM_DELAY'` and eight more on both EHXPLLL | the netlist is passed through `prepare.py`, which drops parameters that the PLL stand-in does not declare |
| 2 | `Unsupported: tristate in top-level IO: 'T'` in the Yosys TRELLIS_IO | `tb/netlist/io_cells.v` gives TRELLIS_IO and `$_TBUF_` without the floating-input check |
| 3 | stopped while the C++ was compiling | |

The third attempt started at 05:08 UTC. Verilator took 42 min to write 269 C++ files (792 MB), and
the C++ compiler, at three jobs with the testbench's `-O1`, had built 8 of them after another
11 min. At that rate the build needs several hours, so it was stopped and the smoke test has not
run on the netlist. The release item stays open. The next attempt should compile the netlist's C++
without optimisation and be given a whole night.

## Four-state run

`make fourstate` elaborates the RTL with Yosys (`read_slang`, `proc`, `bwmuxmap`) into plain
Verilog, lists the control signals and compiles the bench with `iverilog -g2012`. Compilation took
761 s on the first run and 1,560 s on the second, when three other jobs shared the cores.
Simulating 130 us took about 17 min on the first run and 9 min on the second.

The first run checked 842 signals and failed twice.

```
fourstate: core, sdram and tx resets released at 5.86 us
fourstate: X or Z on port qspi_io at 5.859 us
fourstate: rx reset released at 6.17 us
fourstate: X or Z on u_rx_link.tx_drop_first at 6.174 us
FAIL fourstate: 2 failures at 130.0 us
```

Both failures came from the bench. The QSPI shift logic is cleared asynchronously while CS# is
high, and the bench held CS# high from time zero without an edge, so `drive` was never cleared in
simulation. On the board the clear is a level and holds from power-on. The bench now raises CS#
from X at 100 ns, as the supply does, and reads register 0 over QSPI at 20 us. The second failure
is a 16-bit range start, not a control signal, so `prepare.py` now counts a name ending in `first`
only when it is one bit wide. This left 779 signals (721 in the core, sdram and tx domains, 58 in
the rx domain).

The second run also failed twice, on two signals that the first run had not reported.

```
fourstate: core, sdram and tx resets released at 5.86 us
fourstate: X or Z on u_sdram_b.u_core.u_ctrl.write_done at 5.859 us
fourstate: rx reset released at 6.17 us
fourstate: X or Z on u_rx_link.u_framer.full at 6.174 us
fourstate: register 0x0000 reads 0x504f4c43
fourstate: receive link ready at 116.88 us
FAIL fourstate: 2 failures at 130.0 us
```

Every domain reset was released, the link trained and the register read returned the ID, with no
unknown on any port. The two failures are not resolved:

* `write_done` of channel B's controller is a completion tracker (valid, write, lane, id) that is
  reset, but its lane and id fields are loaded from the front entry on every cycle. The unknown is
  probably in those fields while the valid bit is clear, which would make it a data signal that the
  name rule took for a control signal. Channel A's tracker was not reported, and the first run did
  not report either, so the difference may come from the QSPI port seeing CS# at X before 100 ns.
  This was not traced.
* The framer's `full` is compared from the request address and the taken count that crosses from
  the core clock through `sync_bits`, which has no reset. It was unknown at the first sample after
  the rx reset was released. The bench reports each signal once, so it is not known how long it
  stayed unknown. This was not traced either.

The release item is therefore not met. Either the two signals are shown to be data and left out
of the list with that reason, or the design is changed so that they are known after reset.

## Bad input

`make fourstate-mutant` copies `rtl/` and replaces the reset of the result merge's output valid
(`res_valid <= '0`) with a hold, so the register powers up unknown. The copy failed the run with
12 unknown signals. Apart from `write_done`, which the unmutated design also shows, they are all
in the transmit path and end on the transmit pins.

```
fourstate: X or Z on u_tx_link.u_results.u_prefetch.pending at 5.889 us
fourstate: X or Z on u_tx_link.fifo_valid at 5.914 us
fourstate: X or Z on port tx_clk_p or tx_data_p at 5.989 us
FAIL fourstate: 12 failures at 15.0 us
fourstate-mutant: caught as intended
```

The mutated register itself is not among them, so it held a known value at every sample after
reset. During reset its unknown value drives the write enable of the transmitter's result FIFO
(`tx_link.sv`, `wr_en(res_valid)`), and the FIFO's state stays unknown after the reset. The target
therefore asks for a failed run with an unknown output port, not for the name of the mutated
register. The same test applied to the log of the unmutated design, which fails without any port
unknown, reports no catch, so the target tells the two apart.

## Not run or not checked

* The smoke test on the netlist did not run (see above).
* No test other than smoke is set up for the netlist, and the netlist run has zero delay.
* The four-state run checks only named control signals and the ports, samples every 5 ns, and
  does not apply a domain reset after power-on.
* The DP16KD and MULT18X18D models in `tb/netlist/` were not checked against the vendor's models,
  and no netlist has yet run on them.
* The coverage figure comes from the commit named above. The working tree of other changes in
  progress was not measured.
