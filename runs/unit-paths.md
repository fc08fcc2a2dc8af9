# Registered paths between units

The first full place and route (`runs/first-full-pnr.md`) missed every fast clock on paths that
crossed from one unit into another with logic at both ends. In core_clk a result word of lane 4
changed the merge's choice of sources, and the merge's ready reached back into lane 6's result
reservation counter (3.28 ns logic, 10.74 ns routing). On seed 2 the receive FIFO's word count ran
through dispatch's hash multiplier into the lane offer and the slot choice. In sdram_clk the
controller's state decode ran through the intake enable to the write-data block RAM and back
(1.48 ns logic, 6.88 ns routing), and in tx_clk the header mailbox of the receiver fed the
framer's acknowledgement check directly.

## Fix

Every signal between the dispatcher, the lanes, the merge and the SDRAM channels now leaves a
register. Valid and data also end in a register, and a ready signal ends in the load enable of the
sender's output registers, except that the lanes' ready signals still pass dispatch's issue
choice. The handshakes stay valid and ready, so no port of a unit toward another changed.

- The dispatcher pops the receive FIFO into a register, multiplies the low 18 bits of each bucket
  by HASH_MULT in the next cycle, adds the two five-bit cross terms after that register, and writes
  the pair into a queue of four pairs in distributed RAM. The head pair is issued into one output
  register per lane. The pop depends only on a registered count of pairs held, so the lanes'
  ready signals no longer reach the receive FIFO.
- The lane input FIFO keeps its ready in a register, and the dispatcher's operation lands only in
  its write port and head register. The lane result FIFO leaves through a two-word skid buffer, and every merge input is a
  two-word skid buffer with a registered ready. The merge now takes the first word of a group a
  cycle after the pick, so that the pick does not drive the gather multiplexer.
- The SDRAM channel stages each taken request before the request FIFO and keeps the four ready
  signals in registers. Inside the controller the intake is opened by a register of its own, and
  the write data reaches the block RAM a cycle after the push, from registers beside it.
- The transmitter registers the receive link's header fields beside the framer, and the framer
  takes result words from a two-word skid buffer instead of the FIFO's read-ahead. The buffer is
  cleared only at power-on, because its words have left the FIFO and must survive a tx reset.
  The framer also gives the statistics unit two registered pulses, one per numbered frame when it
  first starts and one per resend that the ack timeout starts.

A hit costs five core cycles and one tx cycle more (64 ns, 900 ns in all). The specification's
Latency table, the sections on dispatch, the result FIFO, the SDRAM channels and the tx reset,
and the acknowledgement arithmetic carry the new figures.

## Results

Before is commit 431843f, after is that commit with the changed files of this record (working
tree of 21 December, 02:00 UTC). Every unit was placed and routed alone with nextpnr-ecp5
`--out-of-context` at the aims of a third above its clock: 120 MHz for core_clk and 166 MHz for
sdram_clk and tx_clk. COMB is TRELLIS_COMB, FF is TRELLIS_FF (DFF for the SDRAM core).

| Unit, clock | Command | Before, seed 1 / 2 (MHz) | After, seed 1 / 2 (MHz) | COMB / FF before | COMB / FF after |
|---|---|---|---|---|---|
| Dispatch, core_clk | `make ooc-top OOC_UNITS="dispatch result_merge" SEED=n` | 136.1 / 135.7 | 140.8 / 134.9 | 1,558 / 317 | 1,186 / 1,489 |
| Result merge, core_clk | same | 124.7 / 130.6 | 135.5 / 128.4 | 1,192 / 143 | 1,496 / 764 |
| SDRAM core, core_clk | `make sdram-ooc SDRAM_SEEDS="1 2 3 4"` | 183.3 / 184.5 | 181.5 / 161.2 | 1,879 / 1,347 (LUT4 / DFF) | 1,909 / 1,648 |
| SDRAM core, sdram_clk | same | 165.4 / 160.9 | 169.2 / 164.5 | | |
| Transmitter, tx_clk | tx_link part of `make time-link LINK_SEED=n` | 157.65 / 158.35 | 175.07 / 167.28 | 2,177 / 1,021 | 2,217 / 1,146 |
| Transmitter, core_clk | same | 178.22 / 197.16 | 164.31 / 179.82 | | |

The SDRAM core was also run on seeds 3 and 4 after the change, because seed 2 missed 166 MHz by
1.5 MHz: sdram_clk reached 166.7 and 169.2 MHz and core_clk 175.1 and 170.9 MHz, so seed 1 and two
others meet both aims. On every seed the sdram_clk limit is now the block RAM's own clock-to-out of
4.26 ns into the first register, and the route of that one net decides the seed. The intake path
of the first place and route no longer appears. The before figures for seeds 3 and 4 were not
run.

The before figures of dispatch and the merge hide the paths that failed in the image, because
nextpnr does not time paths from or to the ports of a unit placed out of context. There the worst
dispatch path ran inside the unit (the window register through the issue choice into its own
reload, 1.94 ns logic, 5.41 ns routing). After the change the outputs toward the lanes leave
registers, so the figures cover what the image will see, apart from the route itself.

Worst paths after the change, seed 1:

```
dispatch:     pair queue read pointer, LUT RAM target, issue choice, pair done, sent flag
              2.12 ns logic, 4.98 ns routing (7.10 ns)
merge:        skid register, single-word pick, pop, skid control   2.56 ns logic, 4.82 ns routing
tx_link:      result_ack_q, ack distance and window compare, ack check   1.93 ns logic, 3.78 ns routing
sdram_clk:    write-data block RAM output into front_data   4.26 ns logic, 1.65 ns routing
sdram core:   request FIFO read pointer at the writer, level, room, req_ready   2.27 ns logic, 3.24 ns routing
```

The dispatcher's FIFO-to-lane rate was measured with its own bench (`make test-dispatch`, 20,000
items, every output always ready): 22,978 words in 13,351 cycles after, against 12,870 cycles
with the dispatcher of 431843f on the same stream, 1.72 against 1.79 words per cycle. A pair whose
second operation waits for its lane is not merged with the next pair, which costs the 4 %. Both are
well above the link's 1.23 words per core cycle. With lanes stalled at random the new dispatcher
is faster (16,768 against 20,341 cycles), because it holds four pairs and one operation per lane
while a stalled lane waits.

## Checks

`make test-tb` on 431843f plus the changed files: 32 tests pass and the three listed failures fail
as expected. On the shared working tree of 02:09 UTC, with the other changes of the day, 36 pass
and the same three fail as expected. `make lane-ctl-test`, `make test-link`, `make sdram-smoke`,
`make sdram-smoke-bad`, `make mutants-link` (8 of 8 faults caught), `make tb-selftest` (the channel
bench) and the new `make test-dispatch` pass. The new `make check-registered` synthesizes dispatch, the merge,
the lane result FIFO and the SDRAM channel core with Yosys and fails unless every output toward
another unit is driven by a flip-flop. It passes on the working tree and fails on 431843f, where
six of those outputs come from logic (dispatch's lane_valid and lane_op, the merge's in_ready, the
lane result FIFO's res_valid and res_word, the channel's req_ready). Each new assertion or check
was also seen to fail once on a mutated copy:

| Mutation | Caught by |
|---|---|
| dispatch pops with four pairs held | assertion "dispatch pair queue overflow" |
| one cross term of the split hash off by one | assertion "split hash differs from bucket_hash" |
| second operation of a pair issued to the same lane | dispatch bench, lane order |
| lane input ready ignores its own last value | assertion "input FIFO overflow", lane bench |
| lane result skid buffer always takes a word | lane bench, group length and read data |
| merge skid buffer drops its spare word | tx link bench, merge output inside a group |
| transmitter skid buffer drops its spare word | tx link bench, words delivered |
| channel ready ignores the staged request and the last ready | assertion "request staged into a full FIFO" |
| controller stores the write data eight cycles late | assertion "WRITE issued before its data reached the block RAM" |
| controller intake opens a cycle after ST_RUN | assertion "intake register differs from ST_RUN", smoke bench |
| first-sent pulse also on resends | tx link bench, pulses against numbered frames |
| ack timeout pulse also on gap resends | tx link bench, pulse before the timeout test |

## Not run

The whole image was not placed and routed with these changes, so the routed effect on the paths
between units is not known yet. Dispatch, the merge and the transmitter were run on seeds 1 and 2
only. Paths that still
cross units with logic at one end: the receive FIFO's word count into dispatch's pop (no
multiplier on it any more), the transmitter's FIFO full flag into the merge's load, and the lanes'
ready signals into dispatch's issue choice, which drives the lane output registers and the pair
queue. The lane input FIFO's ready is a register gated by the lane's own open signal, and
`make check-registered` does not cover it or the transmitter.
