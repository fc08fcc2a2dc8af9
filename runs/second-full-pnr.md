# Second full place and route

This round registered the paths between units, completed the host port, the statistics unit and
the flash window, and gave the placer the floorplan as regions. The whole image of commit bee8e3f
was synthesized with the committed flow (`make synth`, 13 min on a loaded machine) and packed to
78,705 of 83,640 TRELLIS_COMB (94.1 %), 58,928 flip-flops, 174 of 208 DP16KD and 70 MULT18X18D.
The first full place and route (commit ca63102) had 73,580 cells (88.0 %).

Every run used nextpnr-ecp5 0.11.1 with the real constraint file and no allow-fail or
allow-unconstrained option, one core per seed, on a machine shared with simulation runs (load
average 15 to 30 on 15 cores), so the times are long.

## Placement

| Run | Netlist | Placer and regions | Seeds | Outcome |
|---|---|---|---|---|
| A | working tree after 7517d38, 77,343 cells (92.5 %) | HeAP, region set B | 1, 2 | stopped after 24 min: "Unable to find legal placement for cell 'u_core.g_lane[1].u_lane.ft_park_LUT4_Z' ... after 206594081 attempts" |
| B | bee8e3f, 78,705 cells (94.1 %) | static, region set C (the committed flow) | 1 to 4 | spreading stayed at 20 to 23 % overlap for 25 min; seeds 3 and 4 stopped at 26 min; seeds 1 and 2 entered "Strict legalising 93721 cells" and printed nothing more in 25 and 30 min, then stopped |
| C | bee8e3f | HeAP, no regions (`make pnr PLACER=heap REGIONS=0`) | 3, 4 | placed: HeAP 28 and 30 min, annealing 30 and 29 min |

The static placer spreads until the logic overlap falls below a tenth and has no iteration limit,
and at 94 % its overlap did not fall. The regions of set C give each lane the sites of an eighth of
the die and more (section Floorplan of the specification), but overlapping regions that together
hold 94 % of the device left the legaliser no room in runs A and B. On the 88 % netlist of 431843f
the same regions placed in 39 to 42 min (run record Floorplan regions). The image therefore has to
shrink before the floorplan can be used, and `make pnr` keeps the regions as the default, with
`PLACER=heap REGIONS=0` for the runs of this record.

## Timing estimate after placement

nextpnr's estimate before routing (MHz). The first full place and route routed 20 to 27 % above its
estimate on seed 3.

| Clock | Target | ca63102, static, seeds 1 to 4 | bee8e3f, HeAP, seed 3 | bee8e3f, HeAP, seed 4 |
|---|---|---|---|---|
| core_clk | 90 | 51.4 / 49.8 / 55.1 / 47.9 | 53.41 | 51.43 |
| rx_clk | 125 | 89.6 / 95.5 / 100.8 / 88.6 | 76.78 | 81.43 |
| tx_clk | 125 | 80.3 / 77.9 / 92.7 / 77.6 | 133.32 | 116.33 |
| sdram_clk | 125 | 92.0 / 86.4 / 96.1 / 99.4 | 98.36 | 97.17 |
| qspi_sclk | 50 | 111.7 / 103.1 / 122.2 / 99.3 | 99.46 | 85.62 |

The registered paths lifted tx_clk, whose worst paths ran through the header mailbox and the result
FIFO read-ahead, by about 40 MHz in the estimate. The core clock moved by a few MHz only. The paths
that the registers cut were between units, but at 94 % the placer spreads every lane over the die
and the paths inside the lanes, which out of context reach 95 to 105 MHz at 120, get as long as
those between units were. The rx_clk estimate fell by about 15 MHz. The receiver gained the
statistics unit's rx_clk counters this round, and without regions its cells are spread further.

## Routing

Routing of seeds 3 and 4 started at 05:30 and 05:31 UTC with 381,176 and 381,263 arcs, against
354,225 in the first run. It had not finished when this record was written, so no routed figure,
worst path or bitstream of this netlist exists yet, and seeds 1 and 2 were not placed with HeAP.

## What follows

The image is too full for the placer, and the lane is 85 % of it. The lane must come down to about
6,000 cells for the image to reach 80 % with every unit in (run record Meter lane timing and size),
which is also the condition for the regions to legalise. Until then no seed can meet the core
clock, and the three attempts that the known-issues rule asks for have not all been made: the first
full place and route, and this one with registered paths and regions, are two.

## Not run or not shown

- No routed figure of this netlist, no four-seed comparison, no hold report and no bitstream.
- The placement picture (`second-full-pnr-placement.png`) is of seed 3 after placement and shows
  the used sites, which cover the whole die evenly. It is not coloured by unit, because the
  per-unit placement report reads the netlist that nextpnr writes only after routing.
- Crossing delays were not extracted.
