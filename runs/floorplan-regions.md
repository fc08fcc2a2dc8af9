# Floorplan regions

The first full place and route gave the placer no regions, and each lane spread over half the
die's height or more. The regions of the specification's section Floorplan were tried on the
netlist of commit 431843f (`make synth` in a build folder of its own, 12.5 min, 73,556
TRELLIS_COMB after packing, 87.9 % of the device) with placement-only runs: nextpnr-ecp5 0.11.1
with the flow's options and `--no-route`, called directly on that netlist because `make place`
re-synthesised the working tree at that moment and yosys stopped with "Design elaboration failed"
on units in progress. Up to three runs went side by side on a loaded machine, so the run times are
long.

## Region sets

| Set | Regions | Cell rule |
|---|---|---|
| A | 14: eight lanes in two columns of two per half, both SDRAM channels, receiver, transmitter, core, host | name prefix, then the flip-flops of the cell's group |
| B | 18: set A, a region per profile copy beside its lane pair, the receiver's tx_clk and core_clk logic sent to the transmitter and core regions by `@clock` prefixes | as A |
| C | as B (committed) | as B, and logic alone goes with the registers it feeds |

## Results

nextpnr's estimate after placement in MHz. Outside counts the cells that the final annealing left
outside their regions, of about 127,400 constrained cells.

| Run | Placer | Seed | core_clk | rx_clk | tx_clk | sdram_clk | Outside | Region check |
|---|---|---|---|---|---|---|---|---|
| First full place and route, no regions (ca63102) | static | 1 | 51.4 | 89.6 | 80.3 | 92.0 | all | fails, 28 faults |
| same | static | 2, 3, 4 | 49.8, 55.1, 47.9 | 95.5, 100.8, 88.6 | 77.9, 92.7, 77.6 | 86.4, 96.1, 99.4 | | not run |
| Set A | HeAP | 1 | 49.97 | 152.18 | 89.12 | 104.74 | 356 | pass |
| Set A | HeAP | 2 | 51.45 | 156.76 | 81.88 | 98.96 | 386 | pass |
| Set A | static | 1 | 51.90 | 155.11 | 80.25 | 112.80 | 344 | pass |
| Set B | HeAP | 1 | 53.44 | 130.84 | 117.08 | 108.99 | 357 | pass |
| Set C | static | 1 | 53.62 | 126.73 | 112.20 | 109.73 | 357 | pass |
| Set C | HeAP | 1 | 46.53 | 128.75 | 145.50 | 90.62 | 350 | pass |

The region check passes with the allowance described in the specification (section Region check).
Its first form allowed 10 % of a region, and set C failed it on the smallest region:

```
FAULT: 2 of 17 cells of region profiles_3 lie outside it, for example u_core.u_profiles.g_copy[3].addr_a_LUT4_Z_7 at X97/Y62/SLICEA.K1
```

A region may now hold 5 stray cells whatever its size. The placement of the first full place and
route fails the check on every region ("13332 cells named for region lane_0 were placed without
it", and so on), and a region file without the host line fails with "QSPI port (u_qspi.) has no
region". The pre-place script's own guard stopped nextpnr on a region file with lane 0 shrunk to
columns and rows 2 to 11 (7,614 logic cells against 720 sites, 15 EBR against none).

The receiver's rx_clk estimate falls from about 155 to 127-131 MHz in sets B and C, because the
receive FIFO's four EBR moved with its core_clk read side into the core region, away from the
rx_clk write side. It stays above 125 MHz, and the first full place and route routed rx_clk about
36 % above its estimate on seeds 2 and 3.

## Causes and fixes

The first runs stopped in legalisation:

```
ERROR: Unable to find legal placement for cell '$nextpnr_CCU2C_162$CCU2_COMB0' of type 'TRELLIS_COMB' after 10001 attempts
```

The carry chain behind it is lane 6's input-FIFO pointer adder, but yosys named its cells after a
dispatch signal (`u_core.u_dispatch.error_go_...`), while the flip-flops it feeds in its own slices
carry lane 6's names. The chain and its flip-flops are placed as one group, and the name rule put
them in two regions that do not meet. The pre-place script now joins carry chains, slice-fed
flip-flops and distributed RAMs into groups and gives a group the region of its registers. A
second stop on `u_rx_link.u_train.history.0.0$DPRAM_COMB0` came from joining every distributed RAM
through the write enable that the packer ties to `$PACKER_VCC`, so constant drivers and the clock
and write-enable pins no longer join groups.

nextpnr prints no critical path after a `--no-route` run (a small design gives an empty
`critical_paths` list too), so the worst paths were read as the longest connections between
regions in the placed netlists, counted with a script that is not committed. In set A seed 1:

```
    receiver -> transmitter     276 of    276  median  65  max 76
        core -> lane_4          379 of    494  median  60  max 93
        core -> lane_0          364 of    489  median  49  max 77
```

The first line is the receiver's tx_clk logic (header mailbox, taken-count synchroniser) feeding
the transmitter's framer from the far side of the die, which is also the worst tx_clk path of the
first full place and route. The core-to-lane lines are mostly the profile copies in the middle and
the core reset. Set B moved the tx_clk logic to the transmitter region and each profile copy
between its lanes, and tx_clk rose from 80-89 to 112-146 MHz. Many stray cells were logic named
after one unit and feeding another (`u_core.g_lane[0].u_lane.u_result.read_mem.0.7_DO_...` feeds
the result merge), which set C now sends to the registers it feeds.

core_clk stays between 46 and 54 MHz in every set, so its worst path is not a region in the way that
these counts show. The profile write data now runs from the core region to four copies up to 100
tiles away, which nextpnr times as one cycle although the write waits for the lanes' hold.

## Placer

`--placer static` honours the regions in this nextpnr. Its legaliser tests each cell's region, and
its runs end with as many stray cells as HeAP's (344 and 357 against 356, 386, 357 and 350),
because both finish with the same annealing pass. On set C its estimate was the better one for
core_clk and sdram_clk (53.62 and 109.73 against 46.53 and 90.62 MHz) and the worse for tx_clk, and
it placed in 39 to 42 min against 52 to 67 min for HeAP, so the flow keeps it. One seed per placer
is too few to rank them.

## Not run

- No routing. The integrator runs the whole image from the committed flow.
- Set C was placed on one seed with each placer.
- `make place-seeds SEEDS="1 2"` was started at 04:11 on a copy of the working tree of 03:57
  (statistics unit and flash window included, 55,872 LUT4 and 174 EBR after synthesis). Its
  pre-place report gives the core region 6,948 logic cells (64 %), the host region 1,010 and each
  lane 16 EBR, and every region still has its own cells' sites. Both seeds entered the static
  placer's strict legalisation of 92,905 cells at 04:29 and were still in it at 04:50, where the
  431843f netlist took a few minutes. They had not finished when this record was written, so the
  region check of the committed flow on its own synthesis is not shown, and the static placer may
  not legalise the larger netlist inside its regions. HeAP, whose spreading sees the regions, is
  the fallback.
- The stray cells were not moved back into their regions. nextpnr's annealing would need a region
  test for the displaced cell, or a pass after placement.
