# Power-on reset release and pushes across an rx reset

At 096cebe about 1,460 flip-flops on core_clk, sdram_clk, tx_clk and rx_clk took power-on reset on
their asynchronous reset with no synchroniser, and the crossing list allowed them through four
rows that matched any flip-flop of those domains (23f to 23i). The release could fall between two
edges of a running clock, so one register of a unit could leave reset an edge after its neighbour.
In the transmit link's start sequence that could split the release between the state register and
`eclk_stop` and reset CLKDIVF with the edge clock running. Two more faults sat beside it in the
receive link. `rx_rst` was a plain rx_clk register, so neither power-on reset nor a lost clock
reached it while rx_clk was stopped, and the framer's commit and drop pushes were masked with
`!rx_rst` in the cycle after their acceptance had already moved the committed pointer and the
expected sequence number.

Each unit with such registers (receive link, transmit link, each SDRAM channel, statistics) now
makes a two-stage synchronised copy of power-on reset for each of its clocks, and the dual-clock
FIFOs and mailboxes take one copy per side. `rx_rst` and the transmit link's `rst` are set
asynchronously by power-on reset and by a lost or unstarted clock and released on their own clock.
The framer's push registers are cleared only by power-on reset and no longer masked. A request
that an SDRAM channel takes in the first cycle of a core reset is now staged into the request FIFO,
because its lane has already counted it as sent. The crossing list lost rows 23f to 23i and 23m,
and `scripts/check_crossings.py` refuses a por row into those four domains.

## Figures

Synthesis is `make synth` (`synth_ecp5 -nowidelut`). The before column is the synthesized netlist
of 096cebe from another build of the same commit, the after column is commit 1e861cb. The crossing
check is `scripts/check_crossings.py` with the new list.

| Figure | 096cebe | 1e861cb |
|---|---|---|
| LUT4 | 59,796 | 59,793 |
| LUT4 in all (with CCU2C and LUT RAM) | 78,640 | 78,637 |
| TRELLIS_FF | 60,429 | 60,455 |
| Loads that cross a domain | 4,638 | 3,186 |
| Crossing check with the new list | fails, 1,728 problems | passes, 56 rows |
| Flip-flops reset straight from power-on reset, core, sdram, tx, rx | 456, 54, 489, 449 | 0 |

The other 280 problems on 096cebe come from rows whose RTL lines the change moved and from the drop
report register, whose enable held power-on reset (the removed row 23m).

```
check_crossings: every crossing is listed and each of the 56 rows is in the netlist
test_check_crossings: caught: a core_clk flip-flop of the receive link reset straight from power-on reset (1 problems, first: unlisted reset crossing osc -> core: u_rx_link.activity_at_core_LUT4_D_C_TRELLIS_FF_Q.LSR from u_clock_reset.released_TRELLIS_FF_Q.Q)
test_check_crossings: all 12 planted faults caught
check_copies: PASS, 21 groups
```

The first synthesis of the change failed the check on names only. Synthesis named two kept last
stages of the core reset and four `reset_sync` stages after nets of other units, which the broad
rows had hidden, so rows 23a to 23d now also take those flip-flops by their RTL line. Rows that
name a register by a line that the change moved were updated.

## Tests

`make test-tb TB_TEST_JOBS=3` on the tb_top of 1e861cb ran the whole list of `tb/tests/tests.txt`:
59 passed and 9 failed, every failure one of the listed deliberate faults, 0 unexpected results.
The reset tests among them are lost_forwarded_clock (seeds 1 and 9), rx_reset_refuses_frames,
first_cycle_after_reset, power_on_reset_mid_traffic, crc_storm (seeds 1 and 5),
tx_reset_mid_traffic, sdram_reset_mid_traffic, the core reset tests, qspi_reset_edges,
register_map and statistics_counters. `make lint`, `make test-link`, `make stats-test` and `make
tb-selftest` passed.

Two probes outside the project's testbench were run on tb_top built from 096cebe and from ff507ad,
the first commit of the change, whose receive link differs from that of 1e861cb only in
whitespace. One forces `rx_rst` high for 100 ns in the cycle in which the framer's commit push is
registered. At 096cebe the test ends with 8 operations unanswered and the credit 16 words short of
512, and on the change it passes. The other stops the forwarded clock, pulses the reset pin 3 us
later and lets the clock return about 40 us after the pin is released. RX_RETRAINS reads 2 at
096cebe and 1 on the change. Neither probe is part of the project's testbench.

## Not run

No place and route was run, so the routed crossing delays (`make crossing-delays`), the clock
figures and the por paths of the routed netlist are not known for this change. The four-state run,
the netlist smoke test and the full-length runs were not run.
