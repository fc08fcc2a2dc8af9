# Third and fourth full place and route

Two whole images were placed and routed on four seeds each, with nextpnr-ecp5 0.11.1, the real
constraint file and no allow-fail or allow-unconstrained option, one core per seed. The routing of
seeds 3 and 4 of the second full place and route (bee8e3f) was lost with the machine it ran on, so
that run has no routed figure.

| Run | Netlist | Logic cells | DP16KD | Placer and regions | Seeds |
|---|---|---|---|---|---|
| third | c9a4b64, lane of 7,802 cells | 78,887 of 83,640 (94.3 %) | 174 | HeAP, no regions (`make pnr-seeds PLACER=heap REGIONS=0`) | 1 to 4 |
| fourth | d008f67, lane of 6,887 cells | 71,060 of 83,640 (85.0 %) | 198 | static, committed regions on seeds 1 and 2 (`make pnr-seeds SEEDS="1 2"`), none on seeds 3 and 4 (`REGIONS=0`) | 1 to 4 |

The third run tried the faster lane of 6e58347 in the image that the second run could not place
with regions. The fourth tried the smaller lane of the meter lane's area round (run record Meter
lane timing and size, section Fields by slot and merged read registers), which brings the image
from 94 % to 85 %. It is the netlist of d008f67, before the host core reset's drain and the result
path's latency cut were merged, which add about 2,100 cells.

## Placement

At 85 % the static placer legalised every cell inside the committed regions, which neither placer
did at 94 % (run record Second full place and route). The pre-place report of seed 1 shows the
lanes at 48 to 56 % of their regions' logic sites and 6 cells left free outside every region.

```
preplace: lane_0           6824/12320    55%   19/30      8/32
preplace: lane_4           6860/12320    56%   19/28      8/28
preplace: core             6700/10920    61%    6/30      6/28
preplace: cells left free: {'TRELLIS_COMB': 6}
```

| Run | Seeds | Placement in all | Of it annealing | Arcs to route |
|---|---|---|---|---|
| third | 1 / 2 / 3 / 4 | 69 / 72 / 86 / 65 min | 28 / 40 / 37 / 33 min | 380,451 / 380,353 / 380,619 / 380,651 |
| fourth | 1 / 2 / 3 / 4 | 31 / 34 / 27 / 31 min | 16 / 20 / 17 / 20 min | 345,838 / 345,807 / 346,069 / 346,129 |

The fourth run's placement times come from the file times of its placement pictures.

nextpnr's estimate after placement (MHz):

| Clock | Target | Third, seeds 1 / 2 / 3 / 4 | Fourth, seeds 1 / 2 (regions) | Fourth, seeds 3 / 4 (no regions) |
|---|---|---|---|---|
| core_clk | 90 | 50.28 / 54.03 / 57.26 / 45.47 | 47.37 / 44.74 | 50.15 / 47.63 |
| rx_clk | 125 | 78.61 / 72.99 / 78.23 / 145.33 | 112.88 / 110.56 | 100.19 / 90.62 |
| sdram_clk | 125 | 99.57 / 100.82 / 97.75 / 100.81 | 86.26 / 98.41 | 106.12 / 119.47 |
| tx_clk | 125 | 117.58 / 110.06 / 121.91 / 91.15 | 136.59 / 148.77 | 106.19 / 102.81 |
| qspi_sclk | 50 | 90.53 / 98.12 / 95.79 / 100.70 | 89.41 / 103.14 | 114.89 / 113.28 |

The smaller image did not raise the core clock's estimate. The lanes alone reach 100 to 104 MHz
out of context at 120, so the estimate of 45 to 57 MHz is set by paths that the whole image makes
long, not by the lane's own logic. The first full place and route routed 20 to 27 % above its
estimate.

## Routing

Router1 ran on every seed, one core each, beside CI and simulation runs (load average 6 to 17 on
15 cores).

| Run | Seed | Routing time when recorded | Arcs left |
|---|---|---|---|
| third | 1 / 2 / 3 | stopped after 95 / 97 / 90 min | 276,278 / 290,494 / 254,568 of about 380,500 |
| third | 4 | stopped after 68 min | 351,357 |
| fourth | 1 / 2 (regions) | 99 / 96 min, running | 53,554 / 66,253 of about 345,800 |
| fourth | 3 / 4 (no regions) | 100 / 98 min, running | 119,118 / 302,586 |

```
Info:            |   (re-)routed arcs  |   delta    | remaining|       time spent     |
Info:     585000 |   145676     436801 |  315   682 |     77971|       8.07    4019.35|   fourth, seed 1
Info:     734000 |   204223     526846 |  463   537 |     53554|      39.78    5965.05|   fourth, seed 1
Info:     467000 |   115296     351703 |  310   690 |    254568|      11.42    4730.46|   third, seed 3
```

No seed of either run had finished routing when this record was written. On the fourth run the
regions helped the router: seeds 1 and 2 with regions had fewer arcs left than seeds 3 and 4
without them from about 25 minutes into routing on. Seed 1 was then clearing about 450 arcs a minute, so it needed about
two more hours, longer than the session that ran it. Seed 4 stalled at about 303,000 arcs.

## Placement by unit

The placement pictures are nextpnr's own drawings after placement, of seed 3 of the third run
(`third-full-pnr-placement.png`) and seed 1 of the fourth (`fourth-full-pnr-placement.png`). Both
show the used sites spread over the whole die, and neither is coloured by unit, because the
placement of each cell by name is in the netlist that nextpnr writes only after routing.
`scripts/placement_picture.py`, which `make pnr` and `make pnr-seeds` now run, draws that netlist
coloured by unit.

## What limits it

At 85 % the image places inside its regions, and the fourth run routes faster than the third and
the first, so the size of the lane was a cause of the congestion. It was not the cause of the
core clock's shortfall. The estimate after placement did not rise from 94 % to 85 %, nor with the
regions, and it stays at about half of what the lane reaches alone. The limiting paths are
therefore in what the whole image adds to a lane: its ports to shared units and broadcast signals
that cross the die. nextpnr prints its worst paths only at the end of routing, so they are not
known for these netlists. Reading the RTL gives candidates that have not been checked against a
timing report: the profile table's block RAM outputs, which reach each lane's refill multipliers
without a register, from a copy that serves two lanes in different regions; the profile table's
hold signal, which enters each lane's issue enable; and the cycle counter, which every lane
takes.

The next fix is to get the worst paths of the fourth run's netlist (its routing, or `make place`
with nextpnr's report), then, if the candidates are confirmed, register each lane's profile data
and hold where they enter the lane. That adds a cycle to the profile read unless its address is
formed a cycle earlier, so it is a pipeline change that the specification must state first.

## Not run or not shown

- The third run's routing was stopped at 09:20 UTC, after 68 to 95 minutes, when 255,000 to
  351,000 of its 380,000 arcs were still unrouted and the count had fallen by 6 to 13 % in the
  last 50 minutes. At 94 % the router does not converge in the time of a session.
- No bitstream, hold report or crossing delay of either netlist.
- The netlist of the final commit of this round, with the drain and the latency cut, was not
  placed.
