# Defects seen at the pins after release 1.0

Nine defects of the RTL of 096cebe were found by driving the pins with legal input. Each now has a
top-level test, run on the RTL of 096cebe to see it fail and on main to see it pass, apart from the
Gray skew bound, whose check has its own self-test. The mends are described in the specification,
sections Resets, Pick register and Host core reset, and in the crossing list.

| Defect | Mend | Test | On 096cebe | On main |
|---|---|---|---|---|
| An rx reset on the edge after a frame's acceptance loses its commit record or drop report | the framer's pushes are no longer masked by the rx reset, and are cleared by power-on reset only | rx_reset_after_commit, retrain_after_commit | "frame 283 has 0 of 8 operations answered and was not reported dropped", then "taken is 8 words behind" | pass |
| A lane livelocks when its miss table is full of entries waiting for ways | the replays' turn in the pick order | livelock_after_sdram_reset (three cases), lane bench scenario replay_starve | "489 operations unanswered and 512 words not taken 200 us after the traffic stopped" | pass |
| CONTROL bit 5 under traffic leaves the receive FIFO to the invalid-table answers | the answer unit takes no word once the table is valid | table_valid_under_traffic | "1230 of 1230 operations sent after CONTROL bit 5 acted were answered with table error" | pass |
| Training fails when pair 15 is the latest by a word or more | the spread is checked once pair 15's phase has been compared | train_late_pair, train_later_pair, train_two_late_pairs | "pair 15 4 bits late at 100 ps: the link was not ready within 1 ms of the clock's return" | pass, ready 110.8 to 111.3 us after the clock returns |
| Power-on reset does not reach the rx domain while the forwarded clock is stopped | rx_rst is set asynchronously by power-on reset or a lost clock and released on rx_clk | por_with_clock_stopped | "RX_RETRAINS reads 2 after the one training since the reset pin" | pass |
| The drain takes the dispatcher as empty while it holds operations | a registered exact empty flag of the dispatcher | drain_waits_for_dispatch (two cases) | "the lanes are asked to drain while the dispatcher holds 3 pairs", and the design's own assertion with repeated requests | pass |
| A read ignored under power-on reset drives the word captured before it | the read drive follows the ignore flag | qspi_read_under_por | "a STATUS read with the reset pin low gave 00000079" | pass, IO released |
| Power-on reset is released without a synchroniser into running domains | a synchronised copy of power-on reset for each clock of each unit | por_release_on_clock_edges | "284 releases of power-on reset fell between edges of the register's clock" | pass, 75 register groups, 10 releases each |
| The routed Gray pointer check bounds the skew by the destination period | the bound is the shorter of the two periods | `make test-crossing-bounds` | the old script misses five made-up skews of 9.56 ns | catches them, passes 7.50 ns |

The failing lines on 096cebe come from the first form of each test. Two tests changed afterwards.
drain_waits_for_dispatch read the dispatcher's busy flag, which the mend removed, and now reads its
output registers instead. por_release_on_clock_edges probed each unit's power-on reset input, and
now probes the reset in each register group's own sensitivity list, so it no longer builds on
096cebe. Its present form was seen to fail on two copies of main in which one group took power-on
reset directly again: "power-on reset of tx clock start released 6.67 ns after its clock edge" and
"power-on reset of rx drop write released 6.24 ns after its clock edge".

retrain_after_commit times its retrain requests to land on the edge after an acceptance. An error
storm can assert the rx reset only after the frame that follows an accepted one, so its storm runs
check the outcome and do not fail on 096cebe. The
livelock cases fail on 096cebe on about half the seeds, and the three listed seeds are among the
failing ones. With assertions off, the repeated-request case of drain_waits_for_dispatch showed no
request with pairs held, so that case rests on the design's assertion.

A review of the power-on reset copies, worked from the requirements and the documents alone (rows
R10-1 to R10-4 of the review table), found that the first form of the mend for the rx domain set
`rx_rst` at once from the core's clock-lost flag as well as from power-on reset. When the forwarded
clock returns shortly before the loss is detected, that flag rises while rx_clk runs, and the rx
reset then asserted between two rx edges. Test rx_reset_on_edges brings the clock back every 5 ns
across the last 110 ns before the detection, and on the RTL of 143511c it failed
("rx_rst rose 1.26 ns after an rx_clk edge, between two edges of the running rx_clk", 10 of 12 such
rises between edges, 130 s). Only power-on reset now sets `rx_rst` at once, and the clock-lost flag
reaches it through a two-stage synchroniser on rx_clk (bbc3a34). The receive logic then runs the
first three rx edges after the clock returns on its state from before the loss, so a frame cut by
the loss can count as a CRC or framing error.

On main (d779566) the whole list of `tb/tests/tests.txt`, these tests included, gave 73 passes and
the nine deliberate faults failed as intended, inside `.ci/run` on a clean clone.

Not done: no place and route of the mended image (run record Eighth placement), so the routed
crossing delays and the I/O figures were not read again.
