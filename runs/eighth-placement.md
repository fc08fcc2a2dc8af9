# Eighth placement: the image of the revised lane

The image with the revised meter lane packs to 96.4 to 96.5 % of the logic cells, and no placer
legalises it. Three placements were tried, each with nextpnr-ecp5 0.11.1, the real constraint file
and no allow-fail or allow-unconstrained option. None reached routing, so this run gives no clock
figure, no placement picture and no routed netlist for the crossing delays or the I/O budgets.

| Commit | Command | TRELLIS_COMB | Result |
|---|---|---|---|
| 096cebe | `make place-seeds SEEDS="1 2" PLACER=heap REGIONS=0` | 80,727 of 83,640 | both seeds stop in the HeAP legaliser after about 4 minutes |
| 096cebe | `make place SEED=1 PLACER=static REGIONS=0` | 80,727 of 83,640 | spreading stalls at 12 % logic overlap, strict legalisation of 96,835 cells unfinished after 50 minutes, stopped |
| 1eda981 | `make place SEED=1 PLACER=heap REGIONS=0` | 80,620 of 83,640 | stops in the HeAP legaliser after about 4 minutes |

```
Info:         TRELLIS_FF:   60262/  83640    72%
Info:       TRELLIS_COMB:   80620/  83640    96%
Info:       TRELLIS_RAMW:    1992/  10455    19%
ERROR: Unable to find legal placement for cell 'u_core.g_lane[2].u_lane.miss_several_TRELLIS_FF_Q_5'
of type 'TRELLIS_FF' after 10001 attempts, check constraints and utilisation.
```

```
Info: iter=687 steplen=1.909404 a=345.957886 penalty=[134.03, 134.03, 134.03, 134.03]
Info: overlap: COMB=12.0%, FF=2.5%, RAM=0.0%, MUL=0.0%
Info: Strict legalising 96835 cells...
```

The placements were run without the floorplan regions, because the regions do not legalise above
about 90 % (run record Second full place and route). The static placer's overlap fell to 12 %
within 520 iterations and stayed there for the next 167, so the spreading had no room left. A flip-flop
of a slice takes the slice's clock, clock enable and set or reset, and with 96 % of the LUTs used
the legaliser finds no slice whose control signals fit the last flip-flops of the lanes. The
release image, with the earlier lane (88.6 %), placed inside its regions on all four seeds.

The cause is the size of the revised lane, about 8,050 cells against the 7,200 of the release
lane, so the fix is a smaller lane. The same result for 1eda981 shows that the mends of that
commit, which change the image by about 100 cells, neither cause nor fix it. No other placer setting
was tried. A fourth placement of d779566 (80,485 cells) with `--placer-heap-cell-placement-timeout
200000` stopped the same way, and its log still printed a limit of 10,000 attempts per cell. Why
the option did not raise the limit was not looked into.
