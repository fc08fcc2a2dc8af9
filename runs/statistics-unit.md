# Statistics unit timing and size, out of context

Each run synthesized `statistics` alone with `synth_ecp5 -nowidelut` and placed and routed it with
`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context` on seeds 1 and 2
(`make stats-ooc`). The constraint file `tb/stats_dev/ooc_statistics.sdc` sets the core clock to
120 MHz, a third above 90 MHz, and rx_clk and tx_clk to 166 MHz. Every run was made from the
working tree on top of 431843f, before the unit was committed. The unit bench (`make stats-test`,
seeds 1 and 2) passed on every version below.

| Version | core clk, seed 1 / 2 (MHz) | rx_clk, tx_clk (MHz) | TRELLIS_COMB | EBR |
|---|---|---|---|---|
| First complete unit | 109.03 / 103.69 | above 359 | 2,410 | 2 |
| Peak value taken from the register a cycle after the read | 140.33 / 137.84 | above 333 | 2,335 | 2 |
| A second maximum in every peak register, for words still in flight | 150.11 / 153.73 | above 359 | 2,613 | 2 |
| Two shared second maxima instead (not kept) | 134.14 / 133.35 | above 382 | 2,617 | 2 |
| A second maximum in every peak register, miss-table peaks 5 bits wide | 144.91 / 150.53 | above 358 | 2,386 | 2 |

The last row is the unit as it stands. Yosys maps it to 1,628 LUT4, 270 CCU2C, 1,764 flip-flops and
two DP16KD. The customer's unit table gives 2,800 LUTs and 8 RAMs to the register port and the
statistics together. The counters need 22 words of 64 bits, so the other six EBR of that figure are
not used. The register port measured 322 cells as a placeholder in the first whole-design
synthesis, so port and statistics are now close to the 2,800 and will pass it as the port grows.

## First complete unit

The worst path ran from the index of the peak register whose read was still open, through a 16:1
level choice, the second-maximum compare and the restart choice, and then through a second 16:1
choice into the register that carries the read value down the pipeline. Routing was two thirds of
it.

```
Max frequency for clock    'clk': 109.03 MHz (FAIL at 120.00 MHz)
pending -> level[pending] -> since_top compare -> peak_next -> peak_next[rd_address] -> direct_1
9.17 ns, 2.81 ns logic, 6.36 ns routing
```

The value a read returns is exactly what the peak register holds after the read's clock edge. The
pipeline now takes it from the register one cycle later, which removes the second choice from the
path.

## Words still in flight

The register port has the next word in flight while the current one is sent, so two peak reads
can be open at once. The first fix gave every peak register its own second maximum. A variant
with two shared second maxima for the last two peak reads was tried to save cells, but once
placed it was no smaller (2,617 against 2,613) and ran at 134 MHz, because of the 16:1 level
choices it needs. It was dropped. Narrowing the miss-table peaks to their 5 bits saved 227 cells.
The worst path of the final unit runs from the scan index into the enables of the record of what
each counter has flushed.

```
Max frequency for clock    'clk': 144.91 MHz (PASS at 120.00 MHz)
scan -> op0.index -> flushed write enable and data
6.90 ns, 1.29 ns logic, 5.61 ns routing
```

## Checks and what was not run

`make stats-mutants` planted 14 faults in copies of the unit, among them each of the three
forwarding paths removed, two lane events in one cycle counted once, a 32-bit sum and a RAM word
used before its first write after power-on. The bench failed on each. The timing check itself
failed on the first run above, on a missing log and on a log against a 150 MHz target.

Not run: the unit inside the whole image (it is wired by the register port change), the routed
delays of its two mailbox crossings, which only the full place and route can report, and hold
timing, which the out-of-context runs do not report. TX_FRAMES and TX_ACK_TIMEOUTS read zero until
the result link has the two event outputs that the unit expects.
