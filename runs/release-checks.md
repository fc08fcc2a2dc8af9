# Release checks: coverage, netlist smoke test, four-state run, whole-table initialisation, counter reads and planted faults

The first round of runs was made on commit b5129dd, checked out into a separate worktree, with the
release targets and benches (`mk/release.mk`, `tb/fourstate/`, `tb/netlist/`) added to it. The
second round was made on this branch at commit c45f524, and the SDRAM controller's final fix was
checked again at commit 2a8e1ca. The tag RAM read of the last four-state section was fixed and
checked at 31cb2a1. The machine was shared with other long runs and every command was limited to
three cores (two for 31cb2a1), so the times below are wall-clock times under load. From the second
netlist build onwards the commands were pinned to three processors (`taskset -c 12-14`), which
other jobs also used. The release candidate c654947 was checked last, and its figures are in section
Release targets on c654947.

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

## Whole-table initialisation

`make init-full` initialises all 8,388,608 buckets once, at full index width, and times the run.
A top-level run would take about 7.8 hours, so the bench (`tb/init_full/init_full_tb.sv`) holds
only the meter core and both SDRAM channels. The bulk initialisation writes every entry through
the lanes' sweep ports, so the lanes are in its path, and the bench includes the whole meter core
with its eight lanes, sweep engine and dispatcher rather than a model of them. The receive FIFO is
empty and the result path always ready. Both channels run at 125 MHz with the pin clock 3.5 ns
later, the core at 90 MHz, and each channel drives its own 64 MB SDRAM model with its timing
checks, held as a dense memory (`DENSE` in `tb/sdram_model.sv`).

Before the power-on reset the bench fills both devices with a pattern that depends on the entry,
as a powered-up SDRAM holds arbitrary data, so every fill reads a wrong or uncorrectable entry.
It then starts a run over the whole table, waits for the done flag (init_busy falling) and asks for
a host core reset, whose drain writes back the 1,024 entries that each lane still holds. The check
then covers every bucket. Its entry must sit at the address that the specification's hash gives,
in the channel of its lane, and hold the default tokens and profile, the timestamp that its
initialisation write took at FT (read from the lane's trace port) and a check byte computed by the
bench from the specification's column list. The bench first checks its own code against the
specification's example entry. Each bucket must have entered its lane exactly once, no other
operation may enter a lane before the drain ends, and each channel must take exactly 4,194,304
writes and 4,194,304 reads plus one fill for each sweep visit after the drain.

The specification (section Table commands and bulk initialisation) now derives the time. Each
channel carries 4,194,304 reads and 4,194,304 writes of one burst, four sdram_clk cycles each, which
is 0.268 s of bus time. At the done flag 4,096 entries per channel are still cached, so the floor at
the flag is 0.2683 s, and at the requirements' 70 % efficiency the run takes 0.383 s.

| Run (commit f1ea1ac) | Result |
|---|---|
| done flag | 344.257 ms after the start, inside 268.3 to 383.5 ms (78 % of the bus time) |
| drain after the flag | 139.3 us |
| channel A | 4,194,318 reads, 4,194,304 writes, 45,956 refreshes, no timing violation |
| channel B | 4,194,316 reads, 4,194,304 writes, 45,956 refreshes, no timing violation |
| sweep visits after the drain | 14 on A and 12 on B, which account for the extra reads |
| wrong entries | 0 of 8,388,608 |
| wall time | 2,254 s (37.6 min) at 155 us/s, one core, 185 MB |

```
init_full: done flag after 344.257 ms of simulated time, 8388608 initialisation writes
init_full: 0 wrong entries in channel A, 0 in channel B
init_full: 344.257 ms from the start to the done flag, against 268.3 to 383.5 ms
PASS init_full (0 errors, 344.628 ms)
```

The first full run (8a065e2) failed on the bench's own rule. It had counted every lane entry other
than an initialisation write as an error, and the sweep, which starts again once the table is
valid, made 25 visits in the 20 us after the drain. Their fills were the 25 extra reads. The
entries and the time were the same as in the passing run. The bench now counts sweep visits after
the drain and adds their fills to the expected reads, and a visit before the drain ends is still an
error, because the drain would write its changed entry back.

The check was seen to fail on a planted fault. `+skip_bucket=` puts a bucket's pattern back into
SDRAM after the drain, as if its write had never arrived. On a range of 65,536 buckets
(`make init-full INIT_FULL_ARGS="+count=65536 +skip_bucket=00a5c3"`, 37 s) the run failed on that
bucket alone:

```
init_full: planted fault, bucket 00a5c3 (channel B, entry 11db49) left as before the run
ERROR init_full at 2902.358 us: bucket 00a5c3 (channel B, entry 11db49) holds 57c4073e0011db49a5b42bb9c95eb800, expected e7a940009e2b00119400000005dc0000
init_full: 0 wrong entries in channel A, 1 in channel B
FAIL init_full (1 errors, 2.902 ms)
```

The planted fault was not run on the whole table, and no fault was planted in the RTL for this
bench. A shorter range also checks that every bucket outside it still holds its pattern. The same
range took 2.531 ms to its done flag, against 2.521 ms in the top-level run of
`runs/full-length-runs.md`.

## Coherent counter reads

`make formal-counter-read` runs a bounded proof with SymbiYosys on the statistics unit and the
QSPI register port together (`formal/counter_read/`). A host state machine drives the port's pins
and reads the low and then the high word of either the cycle counter (TIME_LOW, TIME_HIGH) or any
one of the 22 statistics counters, in one burst of two words (task `burst`) or in two single reads
(task `single`). The core clock toggles on every step, and SCLK changes on falling core clock edges
with a period of two core cycles, which is 45 MHz against the port's 50 MHz limit. The cycle
counter starts from any value below its wrap, and nothing in the RTL starts from reset. The
statistics RAM, every register of both units and the lane, result and link inputs are free, so a
counter may hold any value and gain up to 2^16 - 1 at each flush. The properties are:

* TIME: the 64-bit pair that the host reads lies between the cycle counter's value when CS# fell
  and its value at the end of the read. The counter rises by one per cycle, so this is a value it
  held at one instant.
* counters: the pair equals the 64-bit sum that the statistics unit returned for the request of the
  low word. The unit writes that sum into its RAM in the same cycle, so it is the counter's value
  at that instant.

`make formal-counter-read-broken` runs the same proof on two copies of the port in which one high
word is read live, the cycle counter's (`time_broken`) or the counters' (`counter_broken`), and
passes only when each task fails. For the counters the task assumes a counter whose low word is
above 0xFFFF0000 at the low read, to lead the search to a carry.

Both tasks run abc's `bmc3` to a depth of 140 steps for the burst and 200 for two reads. The host
reaches the end of its read at step 126 and step 188, as the broken tasks' counterexamples show,
so each bound covers one whole read from any state of the two units. Longer and slower host
sequences are not covered, and the bound is not an induction.

The proof ran again on the RTL of the release candidate c654947. Its first run there stopped in
elaboration, because the register port now takes its image marker from a kept LUT4 cell, which the
harness did not read.

```
qspi_port.sv:252:14: error: unknown module 'LUT4'
formal-counter-read: burst ERROR 16 0 in 1 s
```

Since 1ae3678 the harness reads the testbench's LUT4 model with the RTL. The marker drives one
status bit, which the host of the proof never reads. The RTL is that of c654947 in every run
below. The times are wall-clock times on three processors shared with other jobs, so they are two
to three times those of 7efd2b2.

| Task | 7efd2b2 | Time | c654947 (harness 1ae3678) | Time |
|---|---|---|---|---|
| `burst` | PASS, no assertion fails in 140 steps | 26 s | PASS, 140 steps | 69 s |
| `single` | PASS, no assertion fails in 200 steps | 47 s | PASS, 200 steps | 105 s |
| `burst_time_broken` | FAIL at step 126, TIME pair above the counter | 13 s | FAIL at step 126 | 39 s |
| `burst_counter_broken` | FAIL at step 126, counter pair off by one in its high word | 757 s | FAIL at step 126 | 2,070 s |
| `single_time_broken` | FAIL at step 188 | 12 s | FAIL at step 188 | 21 s |
| `single_counter_broken` | no result recorded | | FAIL at step 188, counter pair wrong | 7,869 s |

`make formal-counter-read-broken` passed, because all four tasks failed as they must. It took
2 h 46 min, 7,869 s of it in `single_counter_broken`, which spent over two hours in its last
frame. Because the target runs `single_time_broken` after it, that task was also run early on its
own (`sby -f counter_read.sby single_time_broken` in a copy of the target's folder), with the same
result at step 188 in 51 s.

Each counterexample was replayed by Yosys's simulator, which reported the failed assertion at the
step that abc gave. In `burst_counter_broken` of 7efd2b2 the host read HITS (0x0140). The unit
answered the low request with 0x0000_0100_FFFF_FFEC, the counter carried before the request for the
high word, and the broken port returned 0x0000_0101 as the high word, so the host read
0x0000_0101_FFFF_FFEC, a value the counter never held. In `burst_time_broken` the read began at
0x1000_20FF_FFFF_FFEE and returned 0x1000_2100_FFFF_FFFA, above the counter's 0x1000_2100_0000_0023
at the end. The values of the counterexamples on c654947 were not read out.

```
SBY [counter_read_burst] engine_0: No output asserted in 140 frames. Resource limit reached (conf limit 0). Time =    54.60 sec
SBY [counter_read_single] engine_0: No output asserted in 200 frames. Resource limit reached (conf limit 0). Time =    94.13 sec
SBY [counter_read_burst_counter_broken] engine_0.trace: Warning: Assertion counter_read_top._witness_.check_flatten_u_check__819 (counter_read_formal.sv:220.23-220.67) failed.
SBY [counter_read_burst_counter_broken] summary:   failed assertion ... at counter_read_formal.sv:220.23-220.67 step 126
SBY [counter_read_single_counter_broken] engine_0: Output 2 of miter "model/design_aiger" was asserted in frame 188. Time =  7844.42 sec
SBY [counter_read_single_counter_broken] summary:   failed assertion ... at counter_read_formal.sv:220.23-220.67 step 188
SBY [counter_read_single_time_broken] summary:   failed assertion ... at counter_read_formal.sv:219.20-219.74 step 188
```

Three earlier forms of the harness were dropped. With the core clock as a free input, yices
(`smtbmc`) needed more than 10 minutes at step 125 of a cover and was stopped. With the host on the
rising core clock edge, SCLK and the core registers changed in the same step, and abc found a
counterexample for the counter copy that the simulator did not reproduce. The host now moves on the
falling edge, as a host clock that is not the core's would. The cover tasks were removed, and the
broken tasks stand for them, because the host's timing does not depend on the design.

## Planted fault F017

Row F017 moves the `DEL_VALUE` of every receive delay line from 0 to 1. Training counts its taps
from 0 and takes the centre of the widest stable window in those counts, and the load and every
step shift by the same tap, so the settled delay differs only when a window touches tap 0 or
tap 127, and then by one tap. No receiver test saw that. The fault is not equivalent, though,
because the specification (section Resets) says that an rx reset clears the delay taps.
`tb/tb_top.sv` now checks at every rising edge of the delay lines' load that each pair's DELAYF
holds tap 0. The check runs in every top-level test, and it reads the tap of the testbench's own
DELAYF model.

`make planted-faults-rtl FAULTS=F017 FAULT_JOBS=1` (with `TB_JOBS=1 TB_TEST_JOBS=1`) ran the row at
236b38e. The five listed tests passed on the clean tree, and with the fault planted test smoke
failed at once. The table was not changed.

```
run_planted_faults: clean tree passes every check in 431 s
run_planted_faults: F017 rtl/link/rx_link_phy.sv:41 (change a constant by one): caught by test-tb TEST=smoke (build 288 s, check 21 s, objects 0 reused, 12 compiled)
run_planted_faults:   FAIL top +test=smoke                             20.6 s  UNEXPECTED: FAIL smoke (32 errors, 261920 ns)
run_planted_faults: 1 passed, 0 failed
```

The 32 errors are the 16 pairs at the two loads of one training, the load before the scan and the
load before the steps to the centre.

```
ERROR checker: receive pair 0 holds delay tap 1 when its load is released, not 0
```

F017 is the only row of the receiver group. The other RTL rows were not run again here.
`make planted-faults-rtl` now takes `FAULTS`, a list of rows, and `FAULT_JOBS`.

## Release targets on c654947

Commit c654947 is the release candidate, and its RTL was placed and routed on four seeds while
these checks ran. The checks used its RTL unchanged, in this branch's worktree, and the figures of
4169831 are replaced below wherever a check ran again. The machine was shared with the four
place-and-route runs and other long jobs (load average 23 to 38 on 15 processors), so every command
was pinned to three processors (`taskset -c 12-14`), and the times are wall-clock times under that
load.

| Check | 4169831 or earlier | c654947 |
|---|---|---|
| `make formal-counter-read` | PASS at 7efd2b2 | PASS (section Coherent counter reads) |
| `make formal-counter-read-broken` | three of four tasks fail as intended at 7efd2b2 | PASS, all four tasks fail as intended |
| `make planted-faults-rtl` | F017 at 236b38e and F020 at c45f524, one row each | 5 of 5 rows caught |
| `make tb-coverage` | PASS, 99.2 %, lowest file 93.4 % | PASS, 99.3 %, lowest file 93.4 % |
| `make fourstate` | PASS, 838 signals | PASS, 838 signals |
| `make fourstate-mutant` | caught at 31cb2a1, 35 unknowns | caught, 34 unknowns |
| `make netlist-smoke` | PASS at c45f524 | FAIL with the old block RAM model, PASS with the model of 43738b2 |

### Planted faults

`make planted-faults-rtl FAULT_JOBS=1` ran every RTL row of `tests/cases/planted_faults.csv` once,
with `TB_JOBS=1 TB_TEST_JOBS=3`. The table was not changed. The clean tree built the testbench and
passed the 18 tests of the five rows, and each mutant was caught by the second or third check of
its list at the latest. The whole run took 2,525 s.

| Row | Line | Fault | Caught by | Build | Check |
|---|---|---|---|---|---|
| F016 | `dispatch.sv` 236 (listed at 227) | delete a line | smoke, 195 errors | 361 s | 16 s |
| F017 | `rx_link_phy.sv` 41 | change a constant by one | smoke, 32 errors | 336 s | 14 s |
| F019 | `sdram_ctrl.sv` 73 | swap plus and minus | evict_refill_under_reset, 243 errors | 302 s | 82 s |
| F020 | `meter_lane.sv` 1015 (listed at 898) | delete a line | set_thrash_parked, 324 errors | 367 s | 73 s |
| F021 | `tx_link_framer.sv` 48 | change a constant by one | stalls, 6 errors | 340 s | 70 s |

The lines of F016 and F020 have moved since the table was drawn, and the script found each original
line nearest its listed place. Smoke and sdram_reset_mid_traffic passed with F019 planted, and smoke
passed with F020 and F021 planted.

```
run_planted_faults: clean tree passes every check in 565 s
run_planted_faults: F019 rtl/sdram/sdram_ctrl.sv:73 (swap plus and minus): caught by test-tb TEST=evict_refill_under_reset (build 302 s, check 82 s, objects 0 reused, 12 compiled)
run_planted_faults: F021 rtl/link/tx_link_framer.sv:48 (change a constant by one): caught by test-tb TEST=stalls (build 340 s, check 70 s, objects 0 reused, 12 compiled)
run_planted_faults: all rows in 2525 s
run_planted_faults: 5 passed, 0 failed
```

The first lines of each failing log:

```
F016  ERROR checker: bucket 0003e9 entered lane 0 set 75 tag 917, its place is lane 1 set 75 tag 917
F017  ERROR checker: receive pair 0 holds delay tap 1 when its load is released, not 0
F019  ERROR checker: tag 00000a bucket 001914 kind 0: result 0600000a, model 0200000a
F020  ERROR set_thrash_parked at 518320 ns: traffic: traffic did not settle (313 operations open, 0 queued)
F021  ERROR checker: result 00000271 for tag 000271 while answered
```

A first start with `TB_TEST_JOBS=1` was stopped during the clean build, because the clean tree
runs its 18 tests as one step under the script's limit of 600 s, which one test at a time on the
loaded machine could exceed.

### Line coverage and port toggles

`make tb-coverage` fails when any design file is below 90 % of its lines and names the lowest file.
The coverage build also records which top-level ports rose and fell in each run (`TB_PORT_TOGGLE`
in `tb/tb_top.sv`), and `tb/line_coverage.py` merges them over the test list. It fails when a run
left no toggle file. On c654947 (`make tb-coverage TB_JOBS=2`) the build took 523 s and the 54 runs
about 28 min at two at a time. 49 passed, and the five deliberate faults failed as intended, among
them the new `register_map +golden`, which reads a primary image as if it were the golden one.

| Coverage | 4169831 (bench of 236b38e) | c654947 |
|---|---|---|
| lines of the design | 99.2 % (2,997 of 3,021) | 99.3 % (3,016 of 3,038) |
| lowest file | rtl/link/rx_link_train.sv, 93.4 % (184 of 197) | the same, 93.4 % (184 of 197) |
| next lowest | meter_step.sv 96.2 %, policer_core.sv 98.3 % | meter_step.sv 96.2 % (77 of 80), policer_core.sv 98.3 % (113 of 115) |
| files below 90 % | none | none |
| port bits that rose and fell | 151 of 154 (98.1 %) over 52 runs | 151 of 154 (98.1 %) over 54 runs |

```
runner: 54 runs from tb/tests/tests.txt, 2 at a time
49 passed, 5 failed (5 of the failures expected, 0 unexpected results)
total                                           3016 /   3038   99.3 %
line_coverage: lowest file rtl/link/rx_link_train.sv at 93.4 % (target 90.0 % in every file)
line_coverage: port toggles 151 of 154 bits rose and fell (98.1 %) over 54 runs
```

The 22 lines not reached are in seven files: 13 in rx_link_train.sv, 3 in meter_step.sv, 2 in
policer_core.sv and one each in flash_window.sv, dispatch.sv, rx_link_framer.sv and
sdram_ctrl.sv. The rewritten transmit framer (tx_link_framer.sv) and the result FIFO
(link_ebr_fifo.sv) are fully covered.

The three port bits that did not both rise and fall are the same as on 4169831. `flash_io[2]` and
`flash_io[3]` are driven high at all times as WP# and HOLD#, and `sda_dq[7]` kept its first value
in every run. In the four beats of an entry that pin carries bit 7 of the committed tokens (a
fraction of a byte), bit 0 and bit 32 of the peak tokens and bit 25 of the last visit.
`sdb_dq[7]` rose and fell only in test poison_plus_single_error at 4169831. A data pin stuck on
that bit would therefore show only as corrected errors, and the cause was not looked into further.

Both checks were seen to fail on bad input at 4169831: the same merged data with a target of 95 %
failed and named rx_link_train.sv, an empty toggle folder failed, and a run count one above the
toggle files failed. This was not repeated on c654947.

### Four-state run

`make fourstate` passed on c654947, in 756 s of compilation and 285 s of simulation under the
shared load. Its list holds 838 control signals (780 main, 58 rx), the same as on 4169831, which
passed in 305 s and 262 s. Every domain reset was released, the register read returned the ID and
the receive link trained, with no unknown on a port or a listed control signal.

```
prepare: 18 parameter values dropped, 838 control signals (780 main, 58 rx)
fourstate: core, sdram and tx resets released at 5.86 us
fourstate: rx reset released at 6.17 us
fourstate: register 0x0000 reads 0x504f4c43
fourstate: receive link ready at 116.88 us
PASS fourstate at 130.0 us
```

`make fourstate-mutant` ran on c654947 too (911 s to compile) and was caught as intended, with 34
unknowns against 35 at 31cb2a1. The first three are the result FIFO's full flag, the transmitter's
copy of it and its result valid, and the transmit pins follow.

```
fourstate: X or Z on u_tx_link.u_results.wr_full at 5.859 us
fourstate: X or Z on port tx_clk_p or tx_data_p at 5.954 us
FAIL fourstate: 34 failures at 15.0 us
fourstate-mutant: caught as intended
```

### Netlist smoke test

`make netlist-smoke NETLIST_JOBS=3` on c654947 built the netlist and its testbench, and test smoke
failed on it at first, while the same test passes on the RTL of c654947 (in the coverage run
above). The failure came from the testbench's block RAM model, and the test passed on the same
netlist once the model was corrected (below).

| Step | c45f524 | c654947, first run |
|---|---|---|
| synthesis | 884 s | 798 s |
| inlining of the logic cells | 219 s, 834,072 lines | 188 s, 796,227 lines |
| Verilator and C++ at three jobs | 3,328 s | 3,417 s |
| test smoke | PASS in 122 s | FAIL in 650 s (232 errors, stopped at 1,156.5 us) |

| Cell (netlist with the kept trace logic) | c45f524 | c654947 |
|---|---|---|
| LUT4 | 56,748 | 53,518 |
| TRELLIS_FF | 59,444 | 56,328 |
| CCU2C | 3,389 | 3,510 |
| TRELLIS_DPR16X4 | 2,453 | 2,077 |
| DP16KD | 174 | 198 (92 at 18 bits, 8 at 9 bits, 98 at 36 bits) |
| MULT18X18D | 70 | 70 |
| TRELLIS_IO | 64 | 64 |

The inlined netlist has 53,897 `$dff` and 2,431 `$adff`, which together match the TRELLIS_FF
count. The test ran on the netlist as follows:

```
ERROR checker: lane 0 took tag 000000, which was never sent
ERROR checker: result 10000000 for unknown tag 000000
ERROR smoke at 518320 ns: smoke traffic: traffic did not settle (78 operations open, 0 queued)
[550320 ns] smoke: lone hit latency up to 470 ns
ERROR checker: 78 operations neither answered nor reported dropped
checker: smoke sent 356, entered 329, answered 278, dropped 0 (0 by status), sweeps 440
checker: colors green 132, yellow 56, red 44, table errors 10, errors 229
FAIL smoke (232 errors, 1156520 ns)
```

On the RTL the same test ends at 261.5 us with 356 sent, entered and answered. On the netlist 27
descriptors never entered a lane under their own tag, lanes 0, 1, 2, 3, 5 and 6 took operations
with result tag 0 that the DPU model never sent, and results for tag 0 came back on the link. The
440 sweep visits are the sweep's normal rate over the longer run.

The cause is the testbench's block RAM model, not the design. To find the unit, each link and the
meter lane of c654947 were synthesized alone with the same `synth_ecp5` options, their logic cells
were inlined as the target does, and each ran in its own bench with the models of `tb/netlist/`.
These runs were made by hand in a scratch folder and are not a make target.

| Netlist alone (c654947) | Bench | Result |
|---|---|---|
| rx_link, 2,591 LUT4, 4 DP16KD | tb_rx_link | PASS, 714 words read |
| tx_link, 1,602 LUT4, 3 DP16KD | tb_tx_link, with the result merge in RTL | PASS |
| meter_lane, 5,226 LUT4, 19 DP16KD, 8 MULT18X18D | lane_tb, random, forward and sweep_write, seed 1, 3,000 operations | FAIL, 5,953, 5,259 and 5,490 failures |
| meter_lane in RTL | the same | PASS |

```
lane_tb: FAIL result for a tag not outstanding (tag 0, cycle 348)
lane_tb: FAIL result without a lane entry (tag 0, cycle 408)
```

With the old model, the lane's netlist of c9a4b64 passes lane_tb (random and forward) and that of
c816798 fails it. That commit moved the fields of an input operation into block RAM by FIFO slot. The read registers of that RAM (`input_read` in
`meter_lane.sv`, and the park RAM's read in the same way) are cleared in every cycle in which the
operation in TG comes from another source. Yosys maps that clear onto the DP16KD's RST pin with
RESETMODE "SYNC", so RST is driven by logic and changes between clock edges. The model in
`tb/netlist/DP16KD.v` applied RST asynchronously in every mode, so the output was cleared as soon as
the source changed after an edge, and FT took zero fields, result tag 0 among them. On the device
a SYNC reset acts only at the clock edge, whatever the clock enable, and blocks the port's write,
as Yosys's own mapping rules for this block state (`rdsrst zero ungated block_wr`). In the lane's
netlist of c654947, 15 of the 19 DP16KD have RST driven by logic in SYNC mode: the input fields
(3), the park RAM (4) and the data RAM (8). The whole image therefore holds 120 of them, and the
netlist run at c45f524 predates all of them.

Since 43738b2 the model applies RST at the clock edge in SYNC mode and keeps the asynchronous reset
for ASYNC. The lane netlist then passed all 12 scenarios of `lane_tb` (seed 1, 3,000 operations),
where three of them had failed with the old model.

`make netlist-smoke NETLIST_JOBS=3` then ran again on the same netlist of c654947, with the model
of 43738b2. Only the testbench was built again (2,471 s, `Walltime 2469.434 s (elab=43.493,
cvt=657.994, bld=1711.753)`), and test smoke passed in 108 s with the same counts, colors and end
time as the RTL of c654947 in the coverage run.

```
checker: smoke sent 356, entered 356, answered 356, dropped 0 (0 by status), sweeps 20
checker: colors green 148, yellow 86, red 53, table errors 29, errors 0
PASS smoke (0 errors, 261520 ns)
- Verilator: $finish at 262us; walltime 108.193 s; speed 2.418 us/s
```

| Netlist smoke test of c654947 | DP16KD model | Result |
|---|---|---|
| first run | before 43738b2, RST asynchronous in every mode | FAIL, 232 errors, 78 operations open |
| second run | 43738b2, RST at the clock edge in SYNC mode | PASS, 0 errors, 261.5 us |

The netlist target was not seen to fail on a planted netlist fault at c654947. Its failure on a
complemented LUT4 was shown at c45f524 (section Netlist smoke test, second round).

## Release targets on main at 143511c

Commit 143511c holds the revised lane with the replays' turn, the synchronised power-on reset
copies and the mends of the defects found at the pins after release 1.0. Its image does not place
(run record Eighth placement), so the checks below ran on the RTL and the synthesized netlist only.
The machine was shared with the full-length runs and continuous integration (load average 10 to 13
on 15 processors).

| Check | c654947 | 143511c |
|---|---|---|
| `make formal-counter-read` | PASS | PASS (burst 20 s, single 42 s) |
| `make formal-counter-read-broken` | all four tasks fail as intended | all four tasks fail as intended |
| `make tb-coverage` | 99.3 %, lowest file 93.4 % | 99.4 % (3,194 of 3,214), lowest file rx_link_train.sv at 95.0 % |
| port bits that rose and fell | 151 of 154 over 54 runs | 151 of 154 over 82 runs |
| `make fourstate` | PASS, 838 signals | PASS, 927 signals (862 main, 65 rx) |
| `make fourstate-mutant` | caught, 34 unknowns | caught, 34 unknowns |
| `make netlist-smoke` | PASS with the model of 43738b2 | PASS, 356 operations answered, 0 errors |
| `make planted-faults-rtl` | 5 of 5 caught | 5 of 5 caught, 726 s at two rows at a time |

```
total                                           3194 /   3214   99.4 %
line_coverage: lowest file rtl/link/rx_link_train.sv at 95.0 % (target 90.0 % in every file)
line_coverage: port toggles 151 of 154 bits rose and fell (98.1 %) over 82 runs
PASS fourstate at 130.0 us
fourstate-mutant: caught as intended
checker: smoke sent 356, entered 356, answered 356, dropped 0 (0 by status), sweeps 20
PASS smoke (0 errors, 261520 ns)
```

The coverage run's 82 runs gave 73 passes and the 9 deliberate faults failed as intended. The
netlist build took 441 s of synthesis, 107 s of inlining (867,455 lines) and 913 s of Verilator
and C++.

The netlist smoke test failed twice before it ran. The netlist wrapper reads the lanes'
`trace_fate`, which the netlist synthesis did not keep, so the wrapper stopped with "lost in
synthesis". Commit 668ff9e adds the signal to the kept list, and the netlist stage now reruns when
its script or kept list changes, not only when a source is newer. The first rerun still used the
old netlist for that reason.

The counter read proof failed once on an intermediate commit, 1ead8bb, which cleared the register
port's read drive asynchronously with power-on reset through a gate. The broken tasks found their
counterexamples, but SymbiYosys reported ERROR because the traces violated the assumptions when
simulated again, and the same tasks with the port of the commit before gave FAIL as intended. The
change was reverted (2945d97), and the interface states instead when a read that power-on reset
meets partway releases IO.

Not run on main: the whole-table initialisation, the routed crossing delays,
the I/O timing figures and the bitstreams, which all need a routed image or were left for it.

## Release targets on main at cdc622f

Commit cdc622f changes the rx reset after a review of the power-on reset copies (only power-on
reset sets `rx_rst` at once, and a lost clock reaches it through a synchroniser on rx_clk). The
checks that the change can touch ran again on its RTL.

| Check | 143511c | cdc622f |
|---|---|---|
| `make tb-coverage` | 99.4 %, lowest file 95.0 %, 82 runs | 99.4 % (3,194 of 3,214), lowest file rx_link_train.sv at 95.0 %, 83 runs, 74 passed and 9 deliberate faults failed as intended |
| port bits that rose and fell | 151 of 154 | 151 of 154 |
| `make fourstate` | PASS, 927 signals | PASS, 923 signals (862 main, 61 rx), rx reset released at 6.19 us, link ready at 116.36 us |
| `make fourstate-mutant` | caught | caught, 34 unknowns |
| `make netlist-smoke` | PASS | PASS, 356 operations answered, 0 errors (synthesis 337 s, inlining 94 s, build 858 s) |

The counter read proof and the planted RTL faults were not run again, because the statistics unit,
the register port and the files of the RTL rows are unchanged since 143511c.

## Release targets on main at 8e9c321

Commit 2da0c45 makes a lane clear only the in-flight flags of free entries and slots when they
expire after a core reset, and 8e9c321 adds a simulation assertion beside it. The checks that the
change can touch ran again on the RTL of 8e9c321, the coverage with the test list of f7aef6e,
which adds requests_across_flag_expiry.

| Check | cdc622f | 8e9c321 |
|---|---|---|
| `make tb-coverage` | 99.4 % (3,194 of 3,214), lowest file 95.0 %, 83 runs | 99.4 % (3,198 of 3,218), lowest file rx_link_train.sv at 95.0 %, meter_lane.sv at 99.9 %, 86 runs, 76 passed and 10 deliberate faults failed as intended, 34 min 34 s |
| port bits that rose and fell | 151 of 154 | 151 of 154 |
| `make fourstate` | PASS, 923 signals | PASS, 923 signals (862 main, 61 rx), rx reset released at 6.19 us, link ready at 116.36 us |
| `make fourstate-mutant` | caught, 34 unknowns | caught, 34 failures at 15 us |
| `make netlist-smoke` | PASS, 356 operations answered | PASS, 356 sent, 356 answered, 0 dropped, 0 errors (synthesis 404 s, inlining 107 s, build 1,037 s, run 59 s) |
| `make planted-faults-rtl` | 5 of 5 on 143511c | 5 of 5 caught in 718 s (F016 and F017 by smoke, F019 by evict_refill_under_reset, F020 by set_thrash_parked, F021 by stalls) |

The netlist smoke test also ran on 2da0c45, whose synthesized logic is the same (PASS, 0 errors).
The counter read proof was not run again, because the statistics unit and the register port are
unchanged since 143511c.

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
  synthesized netlist and its inlined form. The DP16KD and MULT18X18D models in `tb/netlist/` were
  not checked against the vendor's models, and the DP16KD model was wrong for a SYNC reset driven
  by logic until 43738b2 (section Netlist smoke test). Its other modes (ASYNC reset, WRITEMODE,
  and a read and a write of one address in the same step from two clocks) were not checked
  against the device either.
* The lane's netlist bench used to find that fault was run by hand in a scratch folder and is not
  a make target.
* The four-state run checks only named control signals and the ports, samples every 5 ns, and
  does not apply a domain reset after power-on. It sends no descriptor and requests no core
  reset, so neither an operation in IS nor the drain walk runs in it.
* The coverage figure of b5129dd was measured again on 4169831 and on c654947 (section Release
  targets on c654947). The coverage checks' own failures on bad input were seen at 4169831 and
  not repeated on c654947.
* The whole-table bench ran once to a pass at full width. Its planted fault ran on a range of
  65,536 buckets only, and no fault was planted in the RTL for it. The bench starts from a quiet
  link and an open result path, so the run shows the time of the initialisation alone, not its
  effect on traffic waiting in the receive FIFO.
* The counter read proof is bounded to one read of each kind from any state, with SCLK at two core
  cycles per period and the host's reads in one fixed order. It ran on the RTL of c654947.
* Every RTL row of the planted faults ran once on c654947, at one row at a time. The rows of the
  other groups (`make planted-faults`, run in CI) were not run here.
* The release checks ran on the RTL of c654947 alone, not on its placed and routed image, and the
  whole-table bench, the full-length runs and the bitstream were not run again here.
