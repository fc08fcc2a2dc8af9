# Fifth full place and route, and the registers that crossed the die

The fifth run placed and routed the image of commit bc116a4 (the RTL of 6783f91, 87.6 % full) on
four seeds with the committed regions, to get the routed worst paths that the fourth run could not
finish. While it routed, its placement was timed with a new estimate of the worst paths, which
found the cause of the low core clock. Three rounds of fixes followed, each placed once with
`make place`, and the image of 60c1328 was placed and routed on four seeds. All runs used
nextpnr-ecp5 0.11.1 with the real constraint file, the static placer and the regions, and no
allow-fail or allow-unconstrained option, one core per seed beside other work (load average 9 to
15 on 15 cores).

| Run | Commit | Logic cells | What changed |
|---|---|---|---|
| fifth | bc116a4 | 73,309 (87.6 %) | none since 6783f91 |
| placement A | 02f6b5a | 73,453 (87.8 %) | per-lane copies of the core reset, drain flags and profile hold, registered space flags into the dispatcher |
| placement B | fa7c532 | 73,530 (87.9 %) | A, plus the sweep take and the result FIFO's full flag registered |
| sixth | 60c1328 | 73,636 (88.0 %) | B, plus the lanes' drain done registered and the sweep offers taken before the reset mask |
| placement C | 5814f8e | 73,483 (87.9 %) | the sixth, plus the four-state fix of the tag RAM's read address and a kept copy of each sweep offer for the lanes |
| placement D | b9d55ea | 73,501 (87.9 %) | C, with the core's own drain flags and sweep valid bits kept apart from the lanes' copies |
| placement E | c1eb970 | 73,534 (87.9 %) | D, with the drain's dispatcher-empty test read from a busy register beside the issue logic |
| placement F | 32cf86d | 73,503 (87.9 %) | E, with the lanes' done flags gathered in a core register |

## Worst paths after placement

nextpnr prints its critical paths only when routing ends, which at this fill takes longer than a
session. `scripts/placed_paths.py` times the placed netlist instead. It uses nextpnr's own
estimate of an arc from the places of its two cells (76 ps per tile step at speed grade 8, as the
placer uses) and the cell delays of the Trellis timing database, and it lists the worst path of
each start register and the failing ends by unit. `make place` now runs it. On the fifth run's
placement it gives core_clk 40.8 MHz against nextpnr's estimate of 46.03 MHz, so it is somewhat
more pessimistic, and it ranks the same clocks in the same order.

The ends of core_clk paths that miss 11.11 ns, by start register (seed 1 of each placement):

| Start register | fifth (bc116a4) | A (02f6b5a) | B (fa7c532) | sixth (60c1328) |
|---|---|---|---|---|
| a lane's drain dropping flag, merged into one flip-flop for all lanes | 5,074 | 0 | 0 | 0 |
| the core reset, one flip-flop for 12,922 loads | 2,165 | 0 | 0 | 0 |
| the profile hold, merged | 305 | 0 | 0 | 0 |
| lane-internal registers (ft_look, squash, wb_busy, ft_q, miss_busy and others) | 1,654 | 3,224 | 2,356 | 1,735 |
| the sweep engine, the dispatcher and the drain control | 108 | 770 | 340 | 243 |
| the result FIFO's write side into the merge and the lanes | 392 | 438 | 26 | 6 |
| the receive FIFO's read side and the flash window | 473 | 252 | 1,036 | 69 |
| all ends over 11.11 ns | 10,171 | 4,684 | 3,758 | 2,053 |
| worst path | 24.54 ns | 24.59 ns | 21.47 ns | 15.41 ns |

```
     6.61  core_rst_TRELLIS_FF_Q.Q X97/Y62 -> u_core.g_lane[3].u_lane.u_input.ready_q_LUT4_C_D_LUT4_Z.D X36/Y75
     2.96  ...u_input.ready_q_LUT4_C.F X36/Y75 -> u_core.g_lane[0].u_lane.in_valid_LUT4_D_1_Z_LUT4_D_Z_LUT4_Z.D X36/Y44
     4.56  ...in_valid_..._LUT4_Z.F X36/Y44 -> u_core.g_lane[6].u_lane.in_valid_LUT4_D_Z_LUT4_D_Z_LUT4_D_Z_LUT4_Z.D X86/Y43
     3.34  ...in_valid_..._LUT4_D.F X86/Y43 -> u_core.u_dispatch.pair_mem.0.45_DO_2_LUT4_Z.D X54/Y45
     3.19  u_core.u_dispatch.pair_done_LUT4_Z_D_LUT4_Z.F X54/Y45 -> ...in_valid_LUT4_D_Z_LUT4_C_1_D_LUT4_Z.D X88/Y45
  path 24.54 ns, 22.34 ns routing, 11 arcs                                  fifth run, seed 1
```

## What limited the core clock

Yosys merges flip-flops with equal inputs, and after flattening the eight lanes hold many of them:
the drain walk's state and dropping flag, the profile hold and the reset of every lane are driven
by the same signals. Each became one flip-flop whose loads spread over all eight lane regions, and
the pre-place script put it in the region of the lane whose name it kept. The core reset was one
flip-flop with 12,922 loads. The worst path also ran from one lane's ready through the
dispatcher's issue logic into another lane's input register, two crossings of half the die in one
cycle. The lanes alone reach 100 MHz, and these paths explain why the estimate stayed at 45 to
57 MHz for every fill in the third and fourth runs.

The fixes are in the RTL and the specification (sections Dispatch and the lane input FIFO, Sweep,
Host core reset, Floorplan, Copies of shared registers):

- The core reset's last stage is built once per lane and once per other unit, all released on the
  same edge. The drain's flush and drop flags, the profile hold and each profile copy's write
  strobe are kept once per lane, so the lanes' own registers differ in their inputs and stay
  apart. The reset synchronisers are kept, which separates the two SDRAM channels' resets too.
- The dispatcher issues from a registered copy of each lane's space flag, and the lane takes every
  operation sent. The flag allows for the three cycles in flight.
- A lane reports a sweep take from a register a cycle after FT, its drain done from a register, and
  sees the sweep offers before the core reset's mask. The result FIFO's full flag is a register.
- `make pack-check` runs `scripts/check_copies.py`, which fails when two lanes share one of these
  flip-flops. Its first seven groups fail on the netlist of bc116a4 (six merged) and pass on
  60c1328. The groups added after placement C are described below.

nextpnr's estimate after placement (MHz), seeds 1 / 2 / 3 / 4 where four were placed:

| Clock | Target | fifth (bc116a4) | A | B | sixth (60c1328) | C | D | E | F |
|---|---|---|---|---|---|---|---|---|---|
| core_clk | 90 | 46.03 / 45.26 / 47.48 / 46.16 | 46.02 | 51.61 | 71.70 / 69.26 / 65.70 / 69.43 | 70.19 | 65.07 | 58.27 | 67.69 |
| sdram_clk | 125 | 97.22 / 106.12 / 108.99 / 94.93 | 130.09 | 131.15 | 123.72 / 128.65 / 125.05 / 125.64 | 126.02 | 131.15 | 130.09 | 128.02 |
| rx_clk | 125 | 99.63 / 108.33 / 105.50 / 109.06 | 120.47 | 109.06 | 111.25 / 112.02 / 109.73 / 112.02 | 120.29 | 106.89 | 118.61 | 112.02 |
| tx_clk | 125 | 115.25 / 123.05 / 150.63 / 131.15 | 133.42 | 113.68 | 99.69 / 102.22 / 84.54 / 83.23 | 130.12 | 113.60 | 158.00 | 112.80 |
| qspi_sclk | 50 | 90.42 / 114.89 / 101.83 / 93.56 | 89.41 | 85.62 | 100.56 / 93.56 / 100.56 / 103.14 | 85.62 | 120.02 | 78.91 | 95.79 |

The core clock's estimate rose by half. The SDRAM clock rose once the two channels' resets were
apart, because their command registers had merged too. The first run routed 20 to 27 % above its
estimate, which would put the sixth run near 85 MHz, but that is not a routed figure.

## What is left

After the fixes the worst core paths lie inside the lanes: FT's decision through the park and miss
tables (ft_q and squash to the park counter, 15.4 ns), the write-back slots into FT's hit logic
(wb_busy, 14.6 ns), and the tag lookup into the fate (ft_look, 14.6 ns). A lane of about 7,100
cells spreads over its region of about 35 by 48 tiles at this fill, and these paths run 30 to 40
tiles inside it, where the lane alone is placed tighter. The next fixes are a smaller lane, so
that the image comes down towards 80 %, and the FT and tag registers of known issue 3, which need
the specification, a review and the pipeline model first.

Placement C (5814f8e) gave core_clk 70.19 MHz, sdram_clk 126.02, rx_clk 120.29 and tx_clk 130.12
MHz estimated on seed 1, with 2,653 ends over 11.11 ns and a worst path of 15.76 ns. Its worst
path still ran from the sweep engine into the drain control, because synthesis had merged each
original that the core keeps for itself into one of the lanes' kept copies: the core's drain
flags into lane 7's and each sweep valid bit into its lane's. The originals are kept as well in
b9d55ea, and `scripts/check_copies.py` now checks them (ten of its seventeen groups fail on the
netlist of 5814f8e and all pass on b9d55ea).

Placement D (b9d55ea) gave core_clk 65.07 MHz estimated on seed 1 (2,834 ends over 11.11 ns,
worst 17.31 ns), within the spread of the sixth run's four seeds. Its worst path ran from the
dispatcher's output register for lane 0, which is placed beside that lane, through the drain's
test that the dispatcher is empty into every lane's flush flag. From c1eb970 that test reads a
busy register beside the issue logic, which a simulation assertion holds equal to the output
registers.

Placement E (c1eb970, 73,534 cells) gave core_clk 58.27 MHz on seed 1 (3,840 ends over 11.11 ns,
worst 19.56 ns). Its worst path ran from the lanes' done registers, each beside its lane, through
the AND of all eight and the drain control into every lane's flush flag. From 32cf86d the core
registers that AND first. Each placement of this round thus showed one more path of the drain and
sweep control that reads a register beside a lane and writes the lanes' copies in the same cycle.
These controls change a few times per drain, so a register on each such path costs nothing but a
cycle of the drain. Placement F (32cf86d, 73,503 cells) gave core_clk
67.69 MHz on seed 1 (2,873 ends over 11.11 ns, worst 15.75 ns), and its worst path lies inside
lane 0, from the tag lookup into FT's hit logic.

One smaller cause was found and not fixed. The receiver's
drop-report read logic in the tx_clk domain lies more than three logic levels from its registers,
so the pre-place script gives it the receiver's region by its name, and the sixth run's tx_clk
paths cross from column 92 to 47 and back (11.05 ns against 8).

## Routing

Router1 ran on every seed, one core each.

| Run | Seeds | Placement | Routing when recorded (18:05 UTC) | Arcs left of about 353,500 |
|---|---|---|---|---|
| fifth (bc116a4) | 1 / 2 / 3 / 4 | 27 / 28 / 29 / 25 min | 289 min on seed 4, complete; about 290 min on 1 to 3, running | 48,435 / 767 / 23,053 / 0 (at 17:50 and 18:05) |
| sixth (60c1328) | 1 / 2 / 3 / 4 | 32 / 29 / 32 / 32 min | 183 min on seed 2, complete; about 185 min on 1, 3 and 4, running | 27,250 / 0 / 27,163 / 50,236 (at 17:50) |

Seed 4 of the fifth run and seed 2 of the sixth routed before the stop. nextpnr reported no hold
violation on either, and these maxima (MHz):

| Clock | Target | fifth, seed 4: estimate | fifth, seed 4: routed | sixth, seed 2: estimate | sixth, seed 2: routed |
|---|---|---|---|---|---|
| core_clk | 90 | 46.16 | 65.09 FAIL | 69.26 | 86.10 FAIL |
| rx_clk | 125 | 109.06 | 145.73 | 112.02 | 157.01 |
| sdram_clk | 125 | 94.93 | 149.16 | 128.65 | 150.35 |
| tx_clk | 125 | 131.15 | 151.47 | 102.22 | 126.01 |
| qspi_sclk | 50 | 93.56 | 111.58 | 93.56 | 106.45 |

The sixth run's seed 2 reaches 86.10 MHz, 4.3 % short of 90 and the best routed core clock so far
(71.36 MHz at ca63102). Its critical path lies inside lane 1, from the replays marked in FT through
the replay pick and the miss table's LUT RAM into IS's held register, 11.61 ns of which 9.24 ns is
routing. That is the issue choice into IS of known issue 3:

```
Info:   clk-to-q  0.40  0.40 Source u_core.g_lane[1].u_lane.ft_replays_TRELLIS_FF_Q.Q
Info:    routing  1.87  2.26 Net u_core.g_lane[1].u_lane.ft_replays[0] (61,28) -> (51,17)
Info:    routing  0.94  7.66 Net u_core.g_lane[1].u_lane.replay_pick_LUT4_Z_A[2] (55,17) -> (47,17)
Info:    routing  1.17  9.01 Net u_core.g_lane[1].u_lane.pick_entry_LUT4_Z_2_C[2] (47,17) -> (53,12)
Info:    routing  1.17  10.37 Net u_core.g_lane[1].u_lane.is_next[16] (53,12) -> (52,8)
Info:      setup  0.00  11.61 Source u_core.g_lane[1].u_lane.is_held_TRELLIS_FF_Q_14.DI
Info: 2.38 ns logic, 9.24 ns routing
```

Its routed critical path on core_clk is the path that the estimate found first on seed 1 and that
02f6b5a removed, from the core reset through lane 3's ready and the dispatcher's issue logic into
lane 6's input register:

```
Info:   clk-to-q  0.40  0.40 Source core_rst_TRELLIS_FF_Q.Q
Info:    routing  3.36  3.76 Net core_rst (92,63) -> (35,79)
Info:    routing  1.88  6.32 Net u_core.g_lane[3].u_lane.in_valid_TRELLIS_FF_Q_DI[0] (35,79) -> (35,45)
Info:    routing  2.32  8.82 Net u_core.g_lane[0].u_lane.in_valid_LUT4_D_1_Z_LUT4_D_Z[3] (35,45) -> (90,45)
Info:    routing  1.67  11.16 Net u_core.u_dispatch.pair_done_LUT4_Z_D_LUT4_D_1_Z[1] (90,45) -> (57,45)
Info:    routing  1.37  13.21 Net u_core.u_dispatch.pair_done_LUT4_Z_D[1] (57,45) -> (82,44)
Info:      setup  0.00  15.36 Source u_core.g_lane[6].u_lane.in_valid_TRELLIS_FF_Q.CE
Info: 2.19 ns logic, 13.17 ns routing
```

The fifth run's routed core clock came out 41 % above its estimate and the sixth's 24 %,
because nextpnr's estimate charges long wires more than the routing fabric costs (3.36 ns routed
for the first arc, 57 columns and 16 rows, against about 6.5 ns by the estimate's rule), and the
fifth run's worst path was made of such long arcs.

The fifth run's seeds cleared about 600 arcs a minute in their second hour and slowed to a few
hundred near the end. Its seed 2 stalled between 16,000 and 800 arcs for almost an hour.

## Placement picture

`fifth-full-pnr-placement.png` and `sixth-full-pnr-placement.png` show seed 1 of each run coloured
by unit, drawn by `scripts/placement_picture.py` from the netlist that `make place` writes with the
same seed and inputs. Each lane fills its rectangle, the SDRAM channels sit in the upper corners,
and the dispatcher, merge, sweep engine and statistics share the middle.

## Not run or not shown

- Placements A to F were placed on seed 1 only and not routed.
- Seeds 1 to 3 of the fifth run and seeds 1, 3 and 4 of the sixth were stopped unfinished at 18:24 UTC, so
  the flow's summary over four seeds (`make pnr-seeds`) was not produced for either run. Seed 4 of
  the fifth run was reported with `scripts/pnr_report.py` alone.
- The path estimate is not nextpnr's timing analysis. Its figures rank paths and are not sign-off
  figures.
