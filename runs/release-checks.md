# Release checks: coverage, netlist smoke test, four-state run and planted fault F020

The first round of runs was made on commit b5129dd, checked out into a separate worktree, with the
release targets and benches (`mk/release.mk`, `tb/fourstate/`, `tb/netlist/`) added to it. The
second round was made on this branch at commit c45f524, and the SDRAM controller's final fix was
checked again at commit 2a8e1ca. The tag RAM read of the last four-state section was fixed and
checked at 31cb2a1. The machine was shared with other long runs and every command was limited to
three cores (two for 31cb2a1), so the times below are wall-clock times under load. From the second
netlist build onwards the commands were pinned to three processors (`taskset -c 12-14`), which
other jobs also used.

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

### First round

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
run on the netlist.

### Second round

`make netlist-synth` synthesized the RTL of c45f524 in 884 s. The kept signals add logic that the
image drops, so these are not the image's figures. The SDRAM controller of that commit gates its
completion tracker, which the final fix replaces with a reset of the open entries (see the
four-state run), and the netlist test was not repeated on the final RTL.

| Cell | Count |
|---|---|
| LUT4 | 56,748 |
| TRELLIS_FF | 59,444 |
| CCU2C | 3,389 |
| TRELLIS_DPR16X4 | 2,453 |
| DP16KD | 174 |
| MULT18X18D | 70 |
| TRELLIS_IO | 64 |

Two changes let the build finish. Yosys now inlines LUT4, CCU2C, TRELLIS_FF and TRELLIS_DPR16X4
from its own ECP5 models (`flatten`, then `opt_expr -keepdc` and `opt_clean -purge` with the kept
signals marked again) before Verilator reads the netlist. In 219 s the 62 MB netlist became
834,072 lines of assignments, always blocks and 2,453 small memories, with 57,148 `$dff` and
2,296 `$adff`, which together match the TRELLIS_FF count. The second change concerns Verilator
5.046, which joins its C++ files into one compile unit per build job when it builds. The first
build of this round, at `-j 2`, compiled two fast and two slow units of about 70 MB each, and it
was stopped when that was seen. `--output-groups 0` now keeps the files apart.

| Build | Netlist read by Verilator | Verilation | C++ | C++ compile | Smoke |
|---|---|---|---|---|---|
| first round, attempt 3 | cell instances, 1.48 M lines | 42 min | 269 files, 792 MB | 8 files in 11 min, stopped | not run |
| second round, first build | inlined, 834 k lines | about 10 min | 4 joined units | stopped | not run |
| second round, second build | inlined, 834 k lines | 9.2 min | 283 files, 328 MB | 45 min at 3 jobs | PASS, 122 s |

The second build took 3,328 s in all (`Walltime 3326.213 s (elab=38.241, cvt=514.451,
bld=2707.899)`). Its folder holds 975 MB, of which the two precompiled headers take 620 MB, so the
first round's 792 MB may have counted them as well. The test passed with the same counts and the
same end time as the RTL testbench on the same commit, which took 27 s.

```
checker: smoke sent 356, entered 356, answered 356, dropped 0 (0 by status), sweeps 21
checker: colors green 148, yellow 86, red 53, table errors 29, errors 0
PASS smoke (0 errors, 262120 ns)
- Verilator: $finish at 262us; walltime 121.904 s; speed 2.187 us/s
```

The target was seen to fail on a bad netlist. A copy of the synthesized netlist had the INIT of
one LUT4 complemented (16'hc800 to 16'h37ff), the cell that drives bit 0 of lane 2's color
register (`u_core.g_lane[2].u_lane.u_step.out_color_TRELLIS_FF_Q_1_DI_LUT4_Z`), and
`make netlist-smoke NETLIST_DIR=<copy folder>` ran on it. The build took 2,537 s and the test
126 s, and the target failed.

```
ERROR checker: tag 000015 bucket 000401 kind 0: result 03000015, model 02000015
checker: colors green 135, yellow 99, red 47, table errors 29, errors 39
FAIL smoke (39 errors, 262120 ns)
make: *** [mk/release.mk:78: netlist-smoke] Error 1
```

Not measured: the cell-instance netlist with the files kept apart, so the share of each change in
the saving is not known, and the C++ at `-O0`, `-fno-inline` and the `--x-assign` and
`--x-initial` options. One trial compile at `-O0` stopped at once, because the precompiled header
is built at `-O1`, and it was not retried since `-O1` took 16 s for a 1.1 MB file. No equivalence
check was run between the netlist and its inlined form.

## Four-state run

### First round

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
unknown on any port. The two failures were not traced in the first round.

### Second round

Both unknowns were traced in a copy of the design at c9a4b64, with a probe module added to the
bench that printed the registers behind them on every sample from 5.70 us. The probe is not kept.

```
probe 5.704  rx: rx_rst=1 framer_rst=1 ready=0 even_at_rx=0000 odd_at_rx=0000 taken_at_rx=000 request_address=xxx committed=000 full=x
probe 5.859  A: rst=0 run=0 iss=0 rw_write=x front=00 front_entry=xxxxxxx pipe=XxXxXxXxXxXxXxXxXxXxXx
probe2 5.864 armed=1 A.wd=0xxxxxxx redA=x B.wd=0xxxxxxx redB=x seenA=0 seenB=1
```

The count that crosses through `sync_bits` was known before and after the rx reset, because its
source is cleared by power-on and rx_clk runs from 3 us, long before the reset ends. The unknown
came from `request_address`, which the parser loaded only with a payload word. The parser's reset
now loads it with the committed address, as it already did `next_address`. `sync_bits.sv` is
unchanged.

`write_done` was unknown in both channels. The completion tracker took the write, lane and id
fields of the front bank's open entry on every cycle, and that entry is unknown until the bank's
first ACTIVE. Its valid bit was known, so no completion went wrong. At c45f524 the tracker was
loaded with zero on a cycle without READ or WRITE. That gate added loads to `issue_rw`, and seed 1
of `make sdram-ooc` then missed the 166 MHz aim (table below), so the open entries are now cleared
by the controller's reset with the rest of the bank state instead. Neither fix relies on the
power-up state of the device.

| Controller (`make sdram-ooc`, sdram_clk MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | LUT4 | Result |
|---|---|---|---|---|---|---|
| c9a4b64, before the fix | 169.2 | 164.5 | 166.7 | 169.2 | 1,909 | PASS |
| c45f524, tracker gated by `issue_rw` | 160.7 | 167.8 | 171.6 | 166.6 | 1,917 | FAIL |
| open entries reset | 167.9 | 166.6 | 165.6 | 166.6 | 1,912 | PASS |

The target needs seed 1 and one other seed at 166 MHz. core_clk stays above 155 MHz against its
aim of 120 on every seed.

The probe also showed why channel A's tracker had never been reported. The bench's reporting task
was static, and every check that saw an unknown called it on the same sample edge, so the last
caller's arguments replaced the others and each edge reported one new signal at most. The task is
now automatic. With it the fixed design reports 11 unknowns that the static task had hidden, and
still none on a port.

```
fourstate: core, sdram and tx resets released at 5.86 us
fourstate: X or Z on u_qspi.stat_rd_done_address at 5.859 us
fourstate: X or Z on u_statistics.rd_done_address at 5.859 us
fourstate: X or Z on u_core.g_lane[7].u_lane.miss_state at 5.859 us
  (and the same for lanes 6 to 0)
fourstate: X or Z on stat_rd_done_address at 5.859 us
fourstate: rx reset released at 6.17 us
fourstate: register 0x0000 reads 0x504f4c43
fourstate: receive link ready at 116.88 us
FAIL fourstate: 11 failures at 130.0 us
```

| Run | Design | Reporting task | Signals | Unknowns reported | Compile | Simulate |
|---|---|---|---|---|---|---|
| first round, second run | b5129dd | static | 779 | 2 | 1,560 s | about 9 min |
| probe copy, to 8 us | c9a4b64 | static | 787 | 2 (as above) | 427 s | 28 s |
| fixes only | c9a4b64 and the two RTL changes of c45f524 | static | 787 | 2 (`u_qspi.stat_rd_done_address`, lane 7 `miss_state`) | 355 s | 386 s |
| fixes and bench | c45f524 | automatic | 787 | 11 | 353 s | 302 s |
| final controller | open entries reset | automatic | 787 | 11, the same | 387 s | 268 s |

The 11 unknowns come from two registers, both outside the files of this change:

* `stat_rd_done_address` in `qspi_port.sv` (also seen as the statistics unit's `rd_done_address`)
  holds the address of the statistics word whose read has ended. It has no reset and is loaded
  from `previous_address`, which changes only on a register read, so it stays unknown until the
  second read. The bench makes one. Every use is qualified by `stat_rd_done`, which is known. It
  is an address that the name rule takes for a control signal because "done" is inside the name.
* `miss_state` in `meter_lane.sv` is the 2-bit state of each miss-table entry and has no reset.
  Every read is qualified by the entry's `miss_busy`, which is reset, and an entry's state is
  written when the entry is allocated.

To see whether anything else hides behind them, a copy of c45f524 was run with `miss_state`
added to the lane's reset and with `request_address` and `previous_address` of the QSPI port
cleared by the port's `core_por`. It passed, in 13 min 53 s in all. An earlier try that gave
`previous_address` an initial value instead still showed the three names of
`stat_rd_done_address`, and why the initial value had no effect was not traced.

```
fourstate: register 0x0000 reads 0x504f4c43
fourstate: receive link ready at 116.88 us
PASS fourstate at 130.0 us
```

The release item is still not met, because neither change is on this branch. It can be closed by
those two resets in their own files, or by a name rule that leaves out a multi-bit name in which a
data word follows the control word, as it already leaves out a multi-bit `first`. Note that
59,244 of the 59,444 TRELLIS_FF in the synthesized netlist carry `GSR("DISABLED")`, so a power-up
value should not be assumed for them without checking.

### With both resets and the drain

Commit bac2a7c added both resets, `miss_state` with the lane's reset and the QSPI port's two
read addresses with its `core_por`. `make fourstate` on 0cec4a5, which also holds the host core
reset's drain, no longer reports either, but it reports a new input of the drain walk in every
lane:

```
fourstate: X or Z on u_core.g_lane[7].u_lane.u_flush.tag_valid at 5.859 us
  (and the same for lanes 6 to 0)
FAIL fourstate: 8 failures at 130.0 us
```

`tag_valid` is the valid bits of the tag RAM's read register. The lane reads the tag RAM at
`is_q.set` on every cycle, and both the RAM and that set register are unknown in simulation until
the tag initialisation and the first issue, so the read is unknown just after reset. The walk
samples it only in the cycle after its own read, when it is known. A reset on `is_q.set` alone
would not clear it, because the RAM is unknown until the initialisation writes its first set. The
item stays open. `make fourstate-mutant` on the same tree was caught as intended, with 43 unknowns.

### Tag RAM read address

The cause was traced at bc116a4, whose RTL is that of 6783f91, with a probe module added to the
bench that printed lane 0's registers every 100 ns from 4 us to 24 us. The probe is not kept. In
its lines `ib` is `init_busy`, `iv` the valid bit of IS, `fr` and `fs` the walk's `reading` and
set, `set` the set held in IS, and `valid` and `first` the fields of the tag RAM's read register.

```
probe 5.90 us ib=1 iv=0 fr=0 fs=00 set=xxxxxxxx valid=xxxx first=xxxxxx
probe 10.00 us ib=0 iv=0 fr=0 fs=00 set=xxxxxxxx valid=xxxx first=xxxxxx
probe 19.30 us ib=0 iv=0 fr=0 fs=00 set=xxxxxxxx valid=xxxx first=xxxxxx
```

The read stays unknown long after the tag initialisation has ended, so the RAM's contents are not
the cause. The read address is. While IS is empty, the lane still loads it on every cycle with the
fields of the input FIFO's head, so that the issue choice stays off the enables, and with no
operation yet those fields are unknown. The tag RAM is read at that set, and its read register
copies the unknown into the walk's input. Clearing the read register during reset and
initialisation would not help, because the next read after the initialisation uses the same
address, and neither would a reset of the set in IS, which is reloaded from the head on the first
free cycle.

The fix reads the tag RAM at the walk's set whenever IS is empty
(`tag_read_set = (flush_reading || !is_valid) ? flush_set : is_q.set` in `meter_lane.sv`). No stage
uses the read of an empty IS, because TG takes an operation only when IS advances a valid one, so
the pipeline and the walk read exactly what they read before. The walk's set is cleared by the
lane's reset, and set 0 is written by the tag initialisation while the reset is still asserted,
because `init_busy` is set at the first reset edge with `init_set` at 0 and the RAM write is not
gated by the reset. The core reset is sampled on at least three core clock edges, so the read
register holds set 0's cleared tags by its last edge. The fix relies only on these synchronous
resets and on the initialisation write, which act alike on the device. It relies neither on the
block RAM's initial contents nor on flip-flops starting at zero, since most flip-flops of the
synthesized netlist have GSR disabled (see above).

Each address bit gains one input (four instead of three), which still fits one LUT4. The tag RAM
stays in block RAM, and `make lane-ctl-synth` gives the figures below. Both runs still fail the
target's size check (6,000 cells and 5,000 LUT4), as listed in the README.

| Lane (`make lane-ctl-synth`) | LUT4 | CCU2C | DPR16X4 | FF | TRELLIS_COMB | EBR | MULT18 |
|---|---|---|---|---|---|---|---|
| bc116a4, as 6783f91 | 5,186 | 301 | 203 | 5,498 | 7,156 | 19 | 8 |
| 31cb2a1, tag RAM read fix | 5,129 | 301 | 203 | 5,498 | 7,099 | 19 | 8 |

The flattened synthesis counts 57 fewer LUT4, but the run that keeps the hierarchy counts 67 more
in `meter_lane` itself (3,451 against 3,384). The difference was not traced further.

`make -j2 lane-ctl-ooc` placed and routed the lane alone on four seeds. The run of bc116a4 repeats
the committed figures of 6783f91 on seeds 1 and 2. With the fix the lowest seed falls from 100.19
to 98.78 MHz, so seeds 1 and 2 now miss the target's 100 MHz floor as well as its 120 MHz aim. The
worst path of every seed ends at the IS register (seeds 1 to 3) or at the result FIFO's count
(seed 4), and none passes through the tag RAM's address. A trial copy that kept the address a
three-input mux (`is_valid ? is_q.set : flush_set`) reached 98.65 and 94.54 MHz on seeds 1 and 2.
This suggests that the change moves the lane within the spread of placement rather than lengthening
a path of its own, but only two seeds of the earlier commit were repeated. The trial copy was not
kept.

| Lane alone at 120 MHz (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| bc116a4, as 6783f91 | 105.63 | 100.19 | not run | not run |
| ee17a02, tag RAM read fix | 99.39 | 98.78 | 106.15 | 102.63 |
| trial, three-input address | 98.65 | 94.54 | not run | not run |

| Four-state run | bc116a4 | 31cb2a1 |
|---|---|---|
| `make fourstate`, 841 signals | FAIL, `u_flush.tag_valid` in all eight lanes | PASS |
| `make fourstate-mutant` | caught, 43 unknowns (at 0cec4a5) | caught, 35 unknowns, among them the transmit pins |
| compile and simulate | 259 s and 238 s | 257 s and 234 s |

```
fourstate: core, sdram and tx resets released at 5.86 us
fourstate: rx reset released at 6.17 us
fourstate: register 0x0000 reads 0x504f4c43
fourstate: receive link ready at 116.88 us
PASS fourstate at 130.0 us
```

The mutant's 35 unknowns are the 43 of 0cec4a5 without the eight `tag_valid` names. The run at
bc116a4 is the one where this check was seen to fail on the unfixed lane.

A simulation assertion beside the read now checks that an operation in TG always meets the read of
its own set. A copy of the lane whose address condition was inverted (`flush_reading || is_valid`)
failed it at once in `lane_tb random 1 3000`:

```
%Error: meter_lane.sv:614: Assertion failed in TOP.meter_lane: tag RAM read at set 0 for an operation on set 75 in TG
```

| Run | Commit | Result | Time |
|---|---|---|---|
| `make lane-lint lane-ctl-lint lint-top` | 31cb2a1 | clean | |
| `make lane-ctl-lint lint-top` | ee17a02, with the assertion | clean | |
| `make lane-test` | 31cb2a1 | secded, refill_product and meter_step (seeds 1 and 7) pass | 35 s |
| `make lane-ctl-test` | 31cb2a1 | 48 of 48 runs pass (12 scenarios, 4 seeds, 20,000 operations each) | 4 min 21 s |
| six top-level reset tests, listed below | 31cb2a1 | 6 pass | 2 min 51 s after a 3 min 49 s build |
| `make test-tb TB_JOBS=2` | 31cb2a1 | 48 of 52 pass, and the four runs with a deliberate fault fail as intended | 17 min 43 s |
| `make lane-ctl-test` | ee17a02 | 48 of 48 runs pass, no assertion fired | 4 min 22 s |
| six top-level reset tests | ee17a02 | 6 pass, no assertion fired | 2 min 55 s after a 6 min 53 s build at one job |
| `make fourstate` | ee17a02 | PASS, 841 signals | 343 s and 307 s |

The six reset tests are `first_cycle_after_reset` and `core_reset_mid_traffic`,
`core_reset_forced_drain`, `core_reset_emptied_buckets`, `core_reset_sweep_coverage` and
`core_reset_first_cycle`. `make test-tb TEST=...` cannot select the five core reset runs, because
their entries also set `+limit_us`. Given all six names, the runner's `--only` selected
`first_cycle_after_reset` alone. The six runs were therefore made by `tb/run_tests.py` from a list
of their six lines of `tb/tests/tests.txt`, with the same binary, time-out and two runs at a time.

## Bad input

### First round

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

In the second round the mutant ran at c45f524 with the automatic reporting task. It failed with
46 unknown signals, among them the transmit pins, against 12 in the first round, and the target
passed (358 s to compile, 6 min 48 s in all).

```
fourstate: X or Z on u_tx_link.u_framer.resend_full_five at 5.964 us
fourstate: X or Z on port tx_clk_p or tx_data_p at 5.989 us
fourstate: X or Z on u_rx_link.tx_drop_ready at 6.174 us
FAIL fourstate: 46 failures at 15.0 us
fourstate-mutant: caught as intended
```

## Planted fault F020

Row F020 of `tests/cases/planted_faults.csv` deletes `assign park_give = ft_pass_replay;` at line
898 of `meter_lane.sv`, so a replay never gives its park-list slot back. It was run alone with the
script's own row filter, and the table was not changed.

```
python3 scripts/run_planted_faults.py --table tests/cases/planted_faults.csv --work build/faults-rtl --rtl only --only F020 --jobs 1
```

The clean tree (the RTL of c45f524) built the testbench and passed all five tests of the row in
919 s. The mutant built in 899 s (29 objects compiled, none reused). Test smoke passed with the
fault planted, and set_thrash_parked caught it.

```
run_planted_faults: F020 rtl/lane/meter_lane.sv:898 (delete a line): caught by test-tb TEST=set_thrash_parked (build 899 s, check 103 s, objects 0 reused, 29 compiled)
run_planted_faults:   FAIL top +test=set_thrash_parked                 77.9 s  UNEXPECTED: FAIL set_thrash_parked (324 errors, 822120 ns)
ERROR set_thrash_parked at 518320 ns: traffic: traffic did not settle (313 operations open, 0 queued)
ERROR set_thrash_parked at 822120 ns: credit is 288 words short of 512 at the end
run_planted_faults: 1 passed, 0 failed
```

The run took 1,921 s. The other four RTL rows were not run again.

## Unit benches of the changed files

| Target | Result | Time |
|---|---|---|
| `make lint` | clean, all eight lint targets | 19 s |
| `make sdram-smoke` | smoke and the reset storm pass | 73 s with `sdram-lint` |
| `make sdram-smoke-bad` | all 12 broken settings and controller faults fail for their own reason | 26 min |
| `make test-link` | tb_rx_link and tb_tx_link pass | 103 s |
| `make time-link LINK_SEED=1` | both links meet their aims, rx_link at 190.73 MHz (rx_clk) and 138.95 MHz (core_clk) against 190.62 and 135.74 at c9a4b64 | 98 s |
| `make sdram-ooc SDRAM_SEEDS="1 2 3 4"` | PASS with the final fix, see the table under the four-state run | 70 s |

The first four rows ran at c45f524. With the final controller (2a8e1ca), `sdram-lint` and
`lint-top` were clean, `sdram-smoke` passed, `sdram-smoke-bad` failed all 12 cases as it should
(15 min), and `fourstate-mutant` was caught again with 46 unknowns. Ten top-level tests that
cover the link, the SDRAM channels and the resets passed on it in 15 min 45 s, build included
(`make test-tb TEST=smoke,crc_errors,lost_forwarded_clock,sdram_reset_mid_traffic,first_cycle_after_reset,power_on_reset_mid_traffic,evict_refill_under_reset,rx_reset_refuses_frames,sdram_reset_port_closed,sdram_reset_burst`).
The five top-level tests of row F020 passed on the RTL of c45f524, as the clean tree of that run.

## Not run or not checked

* The two RTL changes were not placed and routed in the whole image.
* The full top-level test list was not run on the changed RTL. The five tests of row F020 and the
  netlist smoke test ran at c45f524, and ten tests ran with the final controller. The netlist
  test was not repeated with the final controller. `mutants-link` was not run, and `time-link`
  ran on seed 1 only. The full list ran later at 31cb2a1, which holds these changes (section Tag
  RAM read address).
* The tag RAM read fix was not synthesized, placed or routed in the whole image, and the netlist
  smoke test and the line coverage were not repeated on it. `make test-tb` and
  `make fourstate-mutant` ran at 31cb2a1 and not again at ee17a02, whose only RTL change is the
  simulation assertion, which synthesis and the four-state elaboration leave out.
* The netlist run covers test smoke only, at zero delay. No equivalence check was run between the
  synthesized netlist and its inlined form. The DP16KD and MULT18X18D models in `tb/netlist/`
  have now run in a passing test but were not checked against the vendor's models.
* The four-state run checks only named control signals and the ports, samples every 5 ns, and
  does not apply a domain reset after power-on. It sends no descriptor and requests no core
  reset, so neither an operation in IS nor the drain walk runs in it.
* The coverage figure comes from b5129dd and was not measured again.
