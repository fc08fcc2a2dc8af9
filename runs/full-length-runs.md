# Full-length rate runs

These runs put the whole image under the stated rates in Verilator, with every result checked
against the reference model, both SDRAM models at their own timing and the traffic spread over all
eight lanes and both channels. You start them with `make full`, whose `full-runs` target runs
`tb/tests/full.txt` three at a time, each on one core. To run one of them, call
`build/full/sim/tb_top` with its arguments from that file as plusargs, because `TEST=` cannot
select an entry with several plusargs.
Each run prints a line per window of simulated time and ends with the checker's report and a
`PASS` or `FAIL` line, and the runner ends with `N passed, N failed`. To rerun on a changed lane,
run the same target on the new tree.

## How the runs drive the design

The DPU model queues 16 descriptors every 160 ns (6.25 frames/us, 100 M/s), so each frame leaves
as 18 words at the full word rate of the pins. Where the credit runs out, the queued descriptors
wait in the DPU model, and the stream holds back once 2,048 are waiting. The miss ratio is set by
the working set. Each of the 2,048 cache sets gets 4 buckets, or 5 in a share of the sets, and the
stream picks among them uniformly, so a set of k buckets misses 1 - 4/k of the time whatever the
replacement order. From round 6 on, the buckets beyond the fourth of a set take the four SDRAM
banks in turn from set to set, so that each bank takes a quarter of a channel's accesses, as under
hashed traffic. The 15 % runs use 9,637 buckets. With a hot bucket, which takes a fifth of the
load and nearly always hits, the rest of the stream misses 18.75 % of the time (10,082 buckets) to
keep the whole at 15 %. Before the stream starts, every bucket of the set is written once with
profiles 0 to 2 in turn, which also fills the caches. At the end every touched bucket is read back
and compared with the model's table.

Latency runs from the first bit of the descriptor word at the receive pins to the CRC word of its
result frame at the DPU, as Policer interface, section Latency, defines it. Each descriptor's fate
(hit, miss or park) is taken from its lane's event outputs as it passes FT, so hits and misses are
counted apart, and the time of that lane entry splits each latency in two. The window lines give
the rates, the fill ratio (misses at FT over all new operations), latency, the peaks of the park
list, miss table, write-back buffer and credit, the share of each SDRAM data bus (four cycles per
access) and the sweep visits.

## Simulation speed and run length

tb_top simulated 27 us per wall second under full load in a 200 us trial on a lightly loaded
machine (2,500 core cycles per wall second). With the machine shared, the runs below made 12 to
16 us per second (1,080 to 1,440 core cycles per wall second), so a run of 2 ms settling and 20 ms
measured covers 2.2 M descriptors in 30 to 40 minutes.

Steady state is reached well inside the settling time. At 15 % misses the lanes fill 15 M entries
per second, so the 8,192 cache entries turn over every 0.55 ms, while a miss takes about 1.4 us
from pin to pin. From the second window on, every window of 500 us shows the same fill ratio,
latency and peaks. These lines come from `full_rate` of round 2 (rates, link and sweep columns
left out):

```
2069320 window 1: results 99.83 M/s, fills 15.81 %, parks 0.09 %, hit mean 881 max 1654 ns, miss mean 1497 max 8206 ns, park peak 17, miss table peak 16, write-back peak 13, credit peak 80, SDRAM A 53.1 % B 51.0 %
4069320 window 1: results 100.02 M/s, fills 15.53 %, parks 0.07 %, hit mean 881 max 1046 ns, miss mean 1438 max 3454 ns, park peak 9, miss table peak 9, write-back peak 9, credit peak 80, SDRAM A 50.6 % B 51.7 %
14069320 window 21: results 100.00 M/s, fills 15.10 %, parks 0.10 %, hit mean 881 max 1068 ns, miss mean 1421 max 3372 ns, park peak 9, miss table peak 8, write-back peak 7, credit peak 78, SDRAM A 50.2 % B 49.4 %
23569320 window 40: results 100.01 M/s, fills 15.15 %, parks 0.10 %, hit mean 881 max 1052 ns, miss mean 1422 max 2757 ns, park peak 7, miss table peak 7, write-back peak 7, credit peak 78, SDRAM A 49.5 % B 50.4 %
```

The first line is the first 500 us of the stream, right after the burst of table writes. It is the
only window in which a miss table filled and a miss took more than 5 us, and the same seed gave
the same window in the `full_link_recovery` run of round 2. Its cause was not found.

## Runs

Round 1 ran on the working tree of commit 431843f before the table valid bit was driven, so the
sweep made no visits (tree id 1908257959a27d3c). Round 2 ran on the same commit with the host
registers in, the table marked valid by the common start-up and the sweep running (tree id
d062813dfd8402fe). Round 3 ran on commit 7517d38 with the reworked meter lane (tree ids
ef2072a1e58fbc9a and 1d8e9d2a9d2b03f2). The tree id is the first 16 hex digits of the SHA-256 of
the sorted list of source hashes. Round 4 ran on commit c9a4b64 with the probes of commit 737cb63
(marked before) and on commit 8dce9e3. Round 5 ran on commits 4169831 (marked before, stopped
after 2 ms of measurement), 6ccaeff and d619135. Round 6 ran on the merged lane of commit 4afba97,
with the testbench of the commits named in its section. Round 7 ran the testbench of 70854da on
096cebe's RTL and on a copy of it with one line of the lane changed, as its section describes.
Round 8 ran every row of `tb/tests/full.txt` on commit 7d37505.
Every run used seed 1, 800 ps of pair skew, 200 ppm of clock drift and the 4,650 ps SDRAM round
trip. The arguments are those of `tb/tests/full.txt`.

| Round | Test | Simulated | Descriptors | Wall | Result |
|---|---|---|---|---|---|
| 1 | full_rate | 25.0 ms, 20 ms measured | 2,206,000 | 1,844 s | FAIL: hit latency, no sweep visits |
| 1 | full_hot_bucket | 24.5 ms, 20 ms measured | 2,200,000 | 1,819 s | FAIL: hit latency, no sweep visits, fills 12.43 % |
| 2 | full_rate | 24.7 ms, 20 ms measured | 2,206,000 | 2,363 s | FAIL: hit and miss latency |
| 2 | full_latency | 24.9 ms, 20 ms measured | 2,200,000 | 2,365 s | FAIL: hit latency |
| 2 | full_hot_bucket | 24.9 ms, 20 ms measured | 2,200,000 | 2,362 s | FAIL: hit latency |
| 2 | full_miss30 | 14.3 ms, 10 ms measured | 792,048 | 1,578 s | PASS |
| 2 | full_link_recovery | 4.8 ms | about 480,000 | about 600 s | stopped by hand, see Link recovery |
| 3 | full_rate | 24.8 ms, 20 ms measured | 2,206,000 | 1,940 s | FAIL: hit latency |
| 3 | full_link_recovery | 7.9 ms | 504,336 | 665 s | PASS |
| 3 | full_latency | 25.0 ms, 20 ms measured | 2,200,000 | 2,119 s | FAIL: hit latency |
| 3 | full_hot_bucket | 25.0 ms, 20 ms measured | 2,200,000 | 2,123 s | FAIL: hit latency |
| 3 | full_hot_bucket, no rivals | 9.0 ms, 5 ms measured | 600,000 | 739 s | FAIL: hit latency |
| 3 | full_bulk_init, 65,536 buckets | 2.8 ms | 64 | 246 s | PASS |
| 4 | full_rate, before | 7.8 ms, 4 ms measured | 506,000 | 757 s | FAIL: hit latency |
| 4 | full_hot_bucket with trace, before | 5.5 ms, 2 ms measured | 250,000 | 506 s | FAIL: hit latency |
| 4 | full_rate | 24.8 ms, 20 ms measured | 2,206,000 | 2,269 s | PASS |
| 4 | full_rate | 7.8 ms, 4 ms measured | 506,000 | 664 s | PASS |
| 4 | full_latency | 25.0 ms, 20 ms measured | 2,200,000 | 2,296 s | FAIL: hit latency |
| 4 | full_hot_bucket | 25.0 ms, 20 ms measured | 2,200,000 | 2,121 s | FAIL: hit latency |
| 4 | full_hot_bucket with trace | 5.5 ms, 2 ms measured | 250,000 | 474 s | FAIL: hit latency |
| 4 | full_miss30 | 5.9 ms, 2 ms measured | 181,856 | 497 s | PASS |
| 4 | full_link_recovery | 7.9 ms | 504,064 | 675 s | PASS |
| 5 | full_rate, before | 5.6 ms, stopped | about 560,000 | about 1,000 s | stopped, hits at most 974 ns |
| 5 | full_hot_bucket, before | 5.9 ms, stopped | about 590,000 | about 1,000 s | stopped, hits up to 1,838 ns |
| 5 | full_rate, 6ccaeff | 24.7 ms, 20 ms measured | 2,206,000 | 2,062 s | PASS |
| 5 | full_hot_bucket, 6ccaeff | 25.0 ms, 20 ms measured | 2,200,000 | 2,068 s | FAIL: hit latency |
| 5 | full_rate | 24.7 ms, 20 ms measured | 2,206,000 | 1,893 s | PASS |
| 5 | full_hot_bucket | 25.0 ms, 20 ms measured | 2,200,000 | 1,886 s | FAIL: hit and miss latency |
| 6 | full_rate, 4afba97 | 24.5 ms, 20 ms measured | 2,225,274 | 1,575 s | PASS |
| 6 | full_hot_bucket, 60a6dd5 | 24.5 ms, 20 ms measured | 2,220,174 | 1,591 s | FAIL: hit latency |
| 6 | full_hot_bucket, d619135 with probes | 7.0 ms, 2 ms measured | 420,174 | 507 s | FAIL: hit and miss latency, as in round 5 |
| 6 | full_latency, burst 16, no rivals, 60a6dd5 | 7.5 ms, 4 ms measured | 520,174 | 460 s | FAIL: hit latency |
| 6 | full_latency, bursts of 6 to 8, no rivals | 7.5 ms, 4 ms measured | 520,174 each | 466 to 592 s | PASS, four runs |
| 6 | full_latency, burst 7, no rivals, 9c1166a | 24.5 ms, 20 ms measured | 2,220,174 | 1,698 s | PASS |
| 6 | full_latency, burst 8, no rivals, cfbcf2d | 4.5 ms, 2 ms measured | 220,174 | 291 s | FAIL as listed |
| 6 | full_link_recovery, cfbcf2d | 7.6 ms | 523,594 | 467 s | PASS |
| 6 | full_miss30, cfbcf2d | 14.0 ms, 10 ms measured | 889,516 | 1,003 s | PASS |
| 6 | full_latency, cfbcf2d | 24.5 ms, 20 ms measured | 2,220,174 | 1,648 s | FAIL: hit latency |
| 6 | full_hot_bucket, 657f9fa | 24.5 ms, 20 ms measured | 2,220,174 | 1,637 s | FAIL: hit latency |
| 7 | full_rate and full_latency, 096cebe with its own testbench and with 70854da's | 5.6 to 7.9 ms | none after the warm-up | about 400 s each | FAIL: the table writes of the warm-up never finish |
| 7 | full_latency, burst of 7 leading a frame of 16, then 3 or 4 a frame, no rivals, probe copy | 24.7 ms, 20 ms measured | 2,220,174 | 1,368 s | PASS |
| 7 | full_latency, bursts of 7 every 360 ns in frames of 12, no rivals, probe copy | 24.7 ms, 20 ms measured | 2,220,182 | 1,392 s | PASS |
| 7 | full_latency, burst of 7 leading a frame of 16, rivals, probe copy | 24.7 ms, 20 ms measured | 2,220,174 | 1,356 s | FAIL: hit latency |
| 7 | full_latency, bursts of 7 every 360 ns in frames of 12, rivals, probe copy | 24.7 ms, 20 ms measured | 2,220,182 | 1,349 s | FAIL: hit latency |
| 7 | full_latency, bursts of 8 every 480 ns held to 8, no rivals, probe copy | 24.7 ms, 20 ms measured | 2,220,174 | 1,322 s | FAIL: hit latency, as listed |

The hot bucket runs of round 1 picked the rest of the stream for 15 % misses, so the hot bucket's
hits brought the whole down to 12.43 %. From round 2 on the rest misses 18.75 % of the time, and the
whole came to 15.65 %.

## Reworked lane

Round 3 reran `full_rate` with the reworked meter lane, with the same stream and seed.

| full_rate | Round 2 | Round 3 |
|---|---|---|
| Results over the 20 ms measured | 100.001 M/s | 100.000 M/s |
| Fills, parks | 15.31 %, 0.08 % | 15.31 %, 0.09 % |
| Hit mean, max in the measured windows | 881 ns, 1,084 ns | 870 ns, 1,070 ns |
| Hits at 1 us or more, settling included | 2,336 (0.126 %) | 870 (0.047 %) |
| Miss max in the measured windows, first window | 3,717 ns, 8,206 ns | 3,692 ns, 4,260 ns |
| Peaks: park list, miss table, write-back buffer | 11, 11, 9 | 12, 11, 9 |
| Pins to lane entry, lane entry to result (hit mean) | 345 ns, 535 ns | 334 ns, 536 ns |

`full_latency` on the reworked lane, with the histogram now limited to the measured 20 ms, gave a
hit maximum of 2,078 ns (p90 1,090, p99 1,470 ns) and 386,402 of 1,568,723 hits (24.6 %) at 1 us
or more. Misses peaked at 4,412 ns and the park list at 63. `full_hot_bucket` on the reworked lane
answered the hot bucket at 20.000 M/s and the whole at 100.000 M/s, with hits up to 2,158 ns,
misses up to 4,494 ns and the park list at 66.

## Figures against the targets

The figures are from round 2 and cover the measured 20 ms unless a row says otherwise.

| Target | Figure | Run | Met |
|---|---|---|---|
| 100 M descriptors/s sustained at 15 % misses | 2,000,010 results in 20 ms, 100.001 M/s, fills 15.31 %, parks 0.08 %, no frame held back | full_rate | yes |
| Receive pins at their raw rate | 125.00 M words/s with frames back to back, 111.20 M descriptors/s accepted, 105.20 M results/s | full_rate | yes |
| One bucket at 20 M/s inside the full load | hot bucket answered at 20.000 M/s, 100.001 M/s in all, fills 15.65 % | full_hot_bucket | yes |
| Hit latency at most 1 us at full load | 1,084 ns, 2,336 of 1,861,109 hits at 1 us or more | full_rate | no |
| The same with one bucket at the arrival limit | 2,326 ns, 390,250 of 1,725,872 hits (22.6 %) at 1 us or more | full_latency | no |
| Miss latency at most 5 us at full load | 3,717 ns, and 4,869 ns at the arrival limit | full_rate, full_latency | yes |
| The same in the settling time after the table writes | 8,206 ns, 18 misses above 5 us | full_rate | no |
| Result link at 3.2 Gb/s | 3.2000 Gb/s of result words (100.0 M/s x 32 bits) | full_rate | yes |
| Sweep, one visit per 192 core cycles | 9,375 visits in 20 ms, 9,375 due | full_rate | yes |
| 30 % misses back-pressured, every descriptor answered or dropped, none mis-colored | credit 512 of 512 words in use, 71.86 M/s accepted, 815,452 operations answered, none dropped, no checker error | full_miss30 | yes |
| Link recovery within 1 ms of a lost clock and of a CRC storm | ready 110.5 us after the clock returned and 111.6 us after the storm began, 523,370 operations answered and 240 reported dropped, every touched bucket read back equal to the model | full_link_recovery, round 3 | yes |

| Peak at full load | full_rate | full_hot_bucket | full_latency | full_miss30 |
|---|---|---|---|---|
| Park list, of 128 | 11 | 63 | 72 | 21 |
| Miss table, of 16 | 11 | 10 | 12 | 16 |
| Write-back buffer, of 16 | 9 | 10 | 10 | 16 |
| Credit in use, of 512 words | 80 | 80 | 80 | 512 |
| SDRAM data bus, per window, channel A and B | 49 to 53 % | 50 to 53 % | 50 to 52 % | 70 to 72 % |

The receive link carries one 64-bit word per 125 MHz cycle, so its raw 125 M/s is a word rate, of
which frames of 16 descriptors carry 111.1 M descriptors/s. The data bus share counts four cycles
per access. At 15 % misses it is close to the 49.5 % that the specification derives. At 30 % misses
the channels level off at 71 %, the 70 % efficiency of the requirements, and the accepted rate at
71.9 M/s (71.9 M/s x 30 % x 32 bytes = 690 MB/s).

## Latency distribution

The histograms of round 2 include the 2 ms of settling. Counts are results per band in ns.

| Band | full_rate hits | full_rate misses | full_latency hits | full_latency misses |
|---|---|---|---|---|
| below 800 | 75,252 | 0 | 44,517 | 0 |
| 800 to 1,000 | 1,783,521 | 297 | 1,291,105 | 123 |
| 1,000 to 1,200 | 2,313 | 4,040 | 331,095 | 4,622 |
| 1,200 to 1,500 | 16 | 259,084 | 51,779 | 231,610 |
| 1,500 to 2,000 | 7 | 68,286 | 7,348 | 179,962 |
| 2,000 to 3,000 | 0 | 6,876 | 28 | 55,687 |
| 3,000 to 5,000 | 0 | 200 | 0 | 2,031 |
| 5,000 and more | 0 | 18 | 0 | 0 |
| mean, p99, p99.99 | 881, 990, 1,030 | 1,423, 2,190, 4,530 | 948, 1,400, 1,870 | 1,604, 2,780, 4,050 |

In `full_rate` a hit takes 345 ns on average from the pins to its lane entry and 535 ns from there
to its result (at most 737 ns). The specification's rows from RD to the serialiser add up to
524 ns, so the result half alone exceeds its derivation by up to 213 ns, of which at most 8 ns is
the DPU model taking the CRC word at its last bit rather than its first. The hit path is 900 ns
by the specification's table, and the runs measure 881 ns on average, so its total is met on
average and missed at the tail.

## Hit latency above 1 us

With uniform traffic the tail passes 1 us in every window, by up to 84 ns in steady state. The
arrival limit of Policer interface, section Latency (20 M/s with a burst of 5) adds up to 89 ns for
the hot bucket itself, but the runs with a hot bucket show far more. Over a fifth of all hits,
most of them on other buckets, take 1 us or more, and the slowest take 2.3 us. The hot bucket
misses once per rival run (every 10 us), and 127,375 of its descriptors parked in 22 ms. The slowest
hits spend 1.2 to 1.5 us before their lane entry and up to 1.0 us after it. A likely cause is that
replays have priority over the input FIFO and issue one per two cycles, so a chain of up to 72
parked operations holds the lane's intake for up to 1.6 us while the input FIFO and, once it is
full, the dispatcher wait. The hit latency by lane in round 3 fits this. The hot bucket's lane had
190,803 hits at 1 us or more, up to 2,078 ns, and every other lane about 28,000, up to 1,356 ns,
which only a blocked dispatcher explains. This was not confirmed against the lane's waveforms.

A run with the hot bucket at 20 M/s and no rivals, so that it never misses after its first fill,
supports this. Its hits peaked at 1,061 to 1,076 ns per window over 5 ms, close to the runs
without a hot bucket (round 3, `+rival_period_ns=0 +settle_us=1000 +measure_us=5000`). Even so, the
hot bucket's lane had 5,939 hits at 1 us or more against 206 to 299 in each other lane.

## Result path, round 4

Round 4 timed every hit's result by its tag at each stage from FT to its CRC word in the
transmitter's line register, and traced lane 5 in the hot bucket runs (`+trace_us`). The runs marked
before used the RTL of commit c9a4b64 with the probes of commit 737cb63, and the others commit
8dce9e3. The short runs settle for 1 ms and measure 4 ms, seven turnovers of the cache and 338,000
hits, in 11 to 13 minutes. Their tails already match the 20 ms runs (1,070 ns before in both
lengths, 974 and 980 ns after), and the same seed gives the same stream.

The result frames were the main cost. The framer closed a frame only once it was full or no word
could be added, so while results kept arriving the line sent idle words with a frame waiting, in
4.87 % of the tx cycles. The result link carries 105.3 M/s against the 100 M/s load, so this loss
left it nearly no margin. 94 % of the frames were full, and words waited in the transmitter's FIFO
behind a full next frame. The lane's result FIFO also took four core cycles where the
specification counted two, because every word went through its block RAM.

Commit 8dce9e3 starts a frame as soon as the line is free and a word waits, with the words that have
reached the framer. The frames now settle at 12 words, as the specification derives, and the framer
no longer holds a word while the line sends idle words. A single result that finds its lane's result
FIFO empty goes straight to the lane's output register, the tx read-ahead offers a word in the cycle
it arrives from the block RAM, and the framer reads payload words a cycle ahead and drops one
register. The link protocol and the frame format are unchanged.

```
latency hit: 1692109 results, mean 767 ns, p50 770, p90 830, p99 890, p99.9 920, p99.99 950, max 980 ns
latency hit: pins to lane entry mean 334 max 410 ns, lane entry to result mean 432 max 657 ns, slowest result 323 + 657 ns
[23622520 ns] full_rate: result line: 93.3 % of tx cycles in a frame, 0.00 % idle while a fill waited
PASS full_rate (0 errors, 24755120 ns)
```

| full_rate hits | Before, 4 ms | After, 4 ms | After, 20 ms |
|---|---|---|---|
| Hits | 337,961 | 337,979 | 1,692,109 |
| Mean, p50, p90 | 870, 870, 950 ns | 767, 770, 830 ns | 767, 770, 830 ns |
| p99, p99.9, p99.99 | 980, 1,000, 1,030 ns | 890, 920, 940 ns | 890, 920, 950 ns |
| Maximum | 1,070 ns | 974 ns | 980 ns |
| Hits at 1 us or more | 173 | 0 | 0 |
| Misses, mean and maximum | 1,448 and 3,589 ns | 1,343 and 3,213 ns | 1,338 and 3,581 ns |

| Stage of a hit, mean and maximum in ns | Before, 4 ms | After, 20 ms |
|---|---|---|
| Pins to FT | 334, 410 | 334, 410 |
| FT to the result FIFO write | 100, 100 | 100, 100 |
| Result FIFO to the lane port | 44.5, 88.9 | 14.2, 66.7 |
| Lane port to the merge output | 23.8, 77.8 | 24.3, 77.8 |
| Merge output to the framer's fill | 93.9, 235.1 | 77.5, 186.7 |
| Fill to the start of its frame | 83.4, 216.0 | 61.7, 144.0 |
| Start of its frame to its CRC word | 167.1, 168.0 | 131.8, 160.0 |
| FT to the CRC word in the line register | 513, 725 | 409, 634 |
| FT to the CRC word at the DPU | 536, 748 | 432, 657 |
| Tx cycles after a frame's first word, idle cycles with a word waiting | 90.1 %, 4.87 % | 93.3 %, 0.00 % |
| Full frames of 16 words, words per frame | 94 %, 15.9 | 8 %, 12.0 |

The maxima of the stages do not add up, because they belong to different hits. A frame of n words
keeps the framer busy for n + 2 cycles after its first word, so 93.3 % with frames of 12 words
means that the line never idles, and 90.1 % with frames of 16 words that it idled about 5 % of
the time, nearly always with a word waiting. The step from the
line register to the DPU takes 23 ns, within the 30 ns of the specification. With frames back to
back at the receive pins the link now carries 105.60 M results/s against 105.20 before.

The hot bucket runs improve less. In the 2 ms traced run hits reach 1,893 ns against 1,909, and
13,169 of 156,218 hits (8.4 %) take 1 us or more against 31,537 (20.2 %). The full-length
`full_latency` gave a maximum of 2,062 ns (p90 990, p99 1,350 ns) and 135,895 of 1,568,551 hits
(8.7 %) at 1 us or more, against 2,078 ns and 24.6 % in round 3. The full-length
`full_hot_bucket` gave 2,062 ns against 2,158 ns, and 141,840 of 1,564,685 hits (9.1 %) at 1 us or
more. Lane 5's own hits wait up to 1,444 ns from the pins to FT. In the other lanes they take at
most 381 to 414 ns to FT in the 2 ms run, as under uniform traffic, and 483 to 526 ns over 20 ms.
Their larger excess lies after FT, up to 904 to 920 ns to their CRC word against 634 ns, because
the hot bucket's held-back results come out as a burst that the result link drains at only
5.3 M/s above the load. The wait in the transmitter's FIFO reached 494 ns against 187 ns under
uniform traffic.

The trace confirms the lane's share of the cause named above, finds another step in it, and shows
the blocked dispatcher to be the smaller part. These lines of lane 5 show one miss of the hot bucket
(per 100 ns: issue cycles by source, spacing stalls, rejects, and the cycles in which the dispatcher
waited):

```
[1921720 ns] input level peak 19, now 19, park peak 4, chain peak 1, fill 0 replay 0 sweep 0 input hot 5 other 0, spacing stalls 2, rejects 1, blocked 2 cycles, lane 5 for 2
[1922120 ns] input level peak 32, now 32, park peak 3, chain peak 1, fill 0 replay 1 sweep 0 input hot 6 other 0, spacing stalls 1, rejects 2, blocked 1 cycles, lane 0 for 1
[1922520 ns] input level peak 25, now 22, park peak 15, chain peak 13, fill 0 replay 0 sweep 0 input hot 3 other 3, spacing stalls 3, rejects 0, blocked 1 cycles, lane 5 for 1
[1923020 ns] input level peak 12, now 11, park peak 35, chain peak 32, fill 1 replay 0 sweep 0 input hot 2 other 3, spacing stalls 3, rejects 0, blocked 1 cycles, lane 5 for 1
```

Before the fill, the rivals hold all four ways of the set, and the hot bucket's next operation finds
no victim and is rejected for 0.7 to 0.9 us (253 such runs of rejects in 2.5 ms). The input FIFO
fills meanwhile. During the replay, replays do not hold the intake. They take 2.76 of every 9
cycles, new hot operations 1.80, other buckets 0.89, fills 0.28, and 3.04 cycles are lost to the
spacing stall between a replay and a new operation on its bucket, which only parks. The input FIFO
was full in 11 of 25,000 steps, and the dispatcher waited for lane 5 in 9.9 % of the core cycles.
That delayed the other lanes by up to about 115 ns over 20 ms, less than the result path did. The
specification's section A bucket at 20 M/s beside a miss (under Meter lanes) derives what the changed
lane rules gain, and why they cannot meet 1 us beside a 20 M/s bucket that misses.

On commit 8dce9e3 `full_miss30` accepted 71.76 M/s with all 512 credit words in use over 2 ms, and
`full_link_recovery` was ready 110.8 us after the clock returned and 111.8 us after the storm
began, with 26 frames reported dropped and 256 operations sent again.

Not run or not checked in round 4. `full_miss30` ran 2 ms rather than 10 ms, and `make full` did not
run end to end. The runs were started by calling the binary of `full-tb-build` with the arguments of
`tb/tests/full.txt`. The stage probes were not seen to fail on a bad input, because they print
figures and check nothing, and no check was added for the new frame rule. On the tree of commit
8dce9e3 the transmitter alone reached 172.89 and 172.12 MHz on seeds 1 and 2 against 166 MHz (the tx
half of `make time-link`), and the meter lane 102.73 MHz on seed 1 (`make lane-ctl-ooc`, seeds 2 to
4 not run). The lane grew from 5,562 to 5,676 LUT4, and the whole image packs into 79,837 of 83,640
logic cells (95.5 %, `make synth pack-check`). Synthesized alone, the result FIFO takes 407 LUT4
before and 561 after, of which the path into the read-ahead costs 142 and the path into the output
register 37.

## Runs with the registered hand-offs

The six runs of `tb/tests/full.txt` were made again at 36ded22 with `make full-runs` (three at a
time, 10 to 32 minutes each), after the lane's space flag, the registered sweep take and the
per-lane register copies of the run record Fifth full place and route. Every run gave its listed
result: four passes and the two listed latency misses.

| Run | 8dce9e3 | 36ded22 |
|---|---|---|
| full_rate | 100.001 M/s, hits at most 980 ns | 100.001 M/s at 15.31 % fills, hits at most 982 ns, none at 1 us |
| full_hot_bucket | hits up to 2,062 ns | hot bucket 20.000 M/s, hits up to 2,142 ns (lane 5), 1,222 to 1,309 ns on the others |
| full_latency | hits up to 2,062 ns | hits up to 2,229 ns (lane 5), 1,237 to 1,286 ns on the others |
| full_miss30, full_link_recovery, full_bulk_init | pass | pass |

```
latency hit: by lane, max and count above 1 us: 0: 982 ns 0 1: 972 ns 0 2: 958 ns 0 3: 965 ns 0 ...
full_rate: over 20000 us: 2000015 results, 100.001 M/s, result payload 3.2000 Gb/s, fills 15.31 %, ...
ERROR full_hot_bucket at 23860920 ns: hit latency reached 2142 ns against 1,000
```

The hot bucket's lane waits longer by up to 170 ns. The cause was not traced. Candidates are the
two cycles that the space flag adds before a full input FIFO takes again and the cycle that the
registered sweep take adds to each visit. The
dispatcher's busy register and the gathered done flags (c1eb970, 32cf86d) came later and act only
in a drain, which these runs do not request.

## Result path, round 5

Round 5 ran `full_rate` and `full_hot_bucket` of `tb/tests/full.txt` on commit d619135, and
`full_latency` as well, each by calling the binary of `full-tb-build` with the file's arguments,
two or three at a time. Commit 6ccaeff ran the first two before the last framer changes, and
commit 4169831, the state before round 5, ran them for the first 2 ms of measurement only. The
4169831 runs were stopped to free the cores, so their figures cover four windows.

The cause was the result link's lack of margin. A frame carried two header words and a CRC word
for at most 16 results, 105.3 M results/s against the 100 M/s load, so at the rated load the line
was 95 % busy, frames of 12 results and a word waiting in the transmitter's FIFO were the rule,
and the results that a fill of a 20 M/s bucket holds back queued for several frames. The framer
also took no word in the cycle in which it started a frame, which left it nine words in ten
cycles, and the crossing fetched a word only after the synchronised pointer had been converted
to binary and registered.

The fix, with the specification's derivation in sections Link rates and frame efficiency and
Latency (commits dd779ac, eb56ae6 and 7898c21, then c7eabd5 for the line register):

* One header word per frame with the low 8 bits of the frame number and the low 11 bits of the
  taken count, so a frame of 16 results is 18 words and the link carries 111.1 M results/s. At the
  rated load frames settle at 8 results.
* Frames of up to 32 results, 117.6 M/s, made only of words that were already waiting when the
  frame before started, so that no word waits longer than in frames of 16.
* The crossing fetches on the synchronised Gray pointer, the CRC is formed beside the line
  register, and the framer takes a word in every cycle. The specification's hit path falls from
  907 to 875 ns.

```
latency hit: 1692140 results, mean 690 ns, p50 690, p90 750, p99 790, p99.9 830, p99.99 850, max 892 ns
latency hit: by lane, max and count above 1 us: 0: 885 ns 0 1: 892 ns 0 2: 870 ns 0 3: 884 ns 0 4: 885 ns 0 5: 885 ns 0 6: 885 ns 0 7: 892 ns 0
full_rate: result path of 1692139 hits (0 not traced): FT to CRC word on the line mean 325 ns, slowest 532 ns
full_rate: back to back: 125.00 M words/s on the receive pins, 111.20 M descriptors/s, 111.00 M results/s
PASS full_rate (0 errors, 24749520 ns)
```

| full_rate | 8dce9e3, round 4 | 4169831, 2 ms | 6ccaeff | d619135 |
|---|---|---|---|---|
| Hits: mean, p99.99, maximum | 767, 950, 980 ns | 767, -, 974 ns | 703, 870, 909 ns | 690, 850, 892 ns |
| Misses: mean, maximum | 1,338, 3,581 ns | 1,338 to 1,352, 3,332 ns | 1,274, 3,534 ns | 1,260, 3,526 ns |
| FT to the CRC word in the line register, mean and slowest | 409, 634 ns | - | 346, 565 ns | 325, 532 ns |
| Merge output to the framer's fill, mean and maximum | 77.5, 186.7 ns | - | 73.0, 176.4 ns | 64.2, 128.4 ns |
| Results per frame, most frequent | 12 | - | 8 | 8 |
| Results with receive frames back to back | 105.60 M/s | - | 110.75 M/s | 111.00 M/s |

| full_hot_bucket | 36ded22 | 4169831, 2 ms | 6ccaeff | d619135 |
|---|---|---|---|---|
| Hits in the hot bucket's lane (lane 5), maximum | 2,142 ns | 1,838 ns (all lanes) | 1,885 ns | 1,958 ns |
| Hits in the other lanes, maximum | 1,222 to 1,309 ns | - | 1,068 to 1,116 ns | 1,046 to 1,062 ns |
| Other lanes, pins to FT and FT to CRC word, maxima | 483 to 526, 904 to 920 ns (8dce9e3) | - | 561 to 681, 707 to 749 ns | 617 to 681, 675 to 688 ns |
| Hits at 1 us or more, other lanes | - | - | 61 to 102 per lane | 14 to 34 per lane |
| Misses, maximum | - | 3,494 ns | 4,788 ns | 6,724 ns, 3 above 5 us |
| Frames of more than 16 results | none possible | none possible | - | 256 of 294,302 |

The uniform run now meets the aim of 900 ns with 8 ns to spare. Beside the hot bucket the other
lanes' result path stays within 688 ns of FT, but their hits still pass 1 us, by up to 62 ns,
because they reach FT up to 681 ns after the pins. That is the dispatcher waiting for the hot
lane's full input FIFO (run record above, section Result path, round 4), which section Proposed
change to the lane's issue order of the specification addresses. The hot bucket's own lane
reaches 1,571 ns before FT. While a chain replays, the line carried frames of 16 results
(13,854 of them) and 256 longer frames, so the queue stayed near a full fill, as the
specification's arithmetic expects at 30 M/s of replays.

`full_hot_bucket` on d619135 also had three misses above 5 us, two in lane 3 (up to 6,724 ns)
and one in lane 2 (5,204 ns), all in the fourth measured window, in which the miss table reached
12 and the write-back buffer 10 entries. The same window held the run's slowest miss on 6ccaeff
(4,788 ns). The results of hits in those lanes left the transmitter within 688 ns of FT in the
same run, so the time was spent before the result path, in the fill. Its cause was not traced.

Round 5 also ran `full_latency` on d619135 (see the table of runs below for its result), and
neither `full_miss30`, `full_link_recovery` nor `full_bulk_init`, whose paths the change touches
only through the framing. Out of context the transmitter reached 172.77 and 170.94 MHz on seeds 1
and 2 against 166 MHz (`make time-link`, tx half). The first attempt at the long-frame limit ran
the backlog sum through two adders into the limit and the fill flags and reached only 105.88 MHz,
which commit d619135 fixed.

## Round 6 on the merged lane

Round 6 ran on the merged tree of commit 4afba97, whose meter lane replays a chain at one operation
per three cycles, lets a new operation that will park pass a replay, and keeps a miss that finds no
way in its miss-table entry, where it claims a way later (Policer specification, section Meter
lanes). The RTL is the same in every run of this round. `full_rate` ran the binary of 4afba97,
`full_hot_bucket` that of 60a6dd5, which adds the fill probes below, and the later runs those of
the commits named with them, which change only the testbench. Each run called the binary of
`full-tb-build` with the arguments of `tb/tests/full.txt` or those given here, two at a time, on a
machine shared with other jobs (14.8 to 16.4 us per wall second).

| Run | Commit | Hits: mean, p99, p99.99, maximum | Hits at 1 us or more | Misses: mean, p99, p99.99, maximum | Result |
|---|---|---|---|---|---|
| full_rate, 20 ms | 4afba97 | 690, 790, 860, 893 ns | 0 of 1,692,038 | 1,282, 2,040, 2,980, 3,340 ns | PASS |
| full_hot_bucket, 20 ms | 60a6dd5 | 711, 860, 950, 1,245 ns | 62 of 1,572,946, all in lane 5 | 1,385, 2,580, 3,590, 4,596 ns | FAIL: hit latency |
| full_hot_bucket, banks in turn, 20 ms | 657f9fa | 709, 850, 950, 1,222 ns | 43 of 1,599,352, all in lane 5 | 1,316, 2,140, 2,830, 3,236 ns | FAIL: hit latency |
| full_latency, burst 7, no rivals, 20 ms | 9c1166a | 710, 830, 910, 998 ns | 0 of 1,673,249 | 1,292, 1,870, 2,590, 3,062 ns | PASS |
| full_latency, burst 8, no rivals, 2 ms unsettled | cfbcf2d | 718, 850, 940, 1,014 ns | 1 of 167,800 | 1,295, 1,830, 2,550, 2,620 ns | FAIL as listed |

```
latency hit: 1692038 results, mean 690 ns, p50 690, p90 750, p99 790, p99.9 830, p99.99 860, max 893 ns
latency hit: by lane, max and count above 1 us: 0: 884 ns 0 1: 892 ns 0 2: 885 ns 0 3: 885 ns 0 4: 884 ns 0 5: 870 ns 0 6: 886 ns 0 7: 893 ns 0
latency miss: by lane, max and count above 5 us: 0: 3100 ns 0 1: 3268 ns 0 2: 3188 ns 0 3: 3140 ns 0 4: 3062 ns 0 5: 3340 ns 0 6: 3180 ns 0 7: 3212 ns 0
full_rate: over 20000 us: 2000006 results, 100.000 M/s, result payload 3.2000 Gb/s, fills 15.31 %, parks 0.09 %, sweep visits 9375 of 9375 due, frames held back 0
```

The same lines of `full_hot_bucket`:

```
latency hit: by lane, max and count above 1 us: 0: 949 ns 0 1: 958 ns 0 2: 958 ns 0 3: 966 ns 0 4: 958 ns 0 5: 1245 ns 62 6: 958 ns 0 7: 942 ns 0
latency miss: by lane, max and count above 5 us: 0: 4348 ns 0 1: 4596 ns 0 2: 3916 ns 0 3: 4116 ns 0 4: 3908 ns 0 5: 4452 ns 0 6: 4132 ns 0 7: 4268 ns 0
```

| Results per 100 ns band, 20 ms measured | full_rate hits | full_rate misses | full_hot_bucket hits | full_hot_bucket misses |
|---|---|---|---|---|
| Below 1,000 ns | 1,692,038 | 836 | 1,572,884 | 13,381 |
| 1,000 to 1,300 ns | 0 | 206,623 | 62 | 211,533 |
| 1,300 to 2,000 ns | 0 | 96,917 | 0 | 175,760 |
| 2,000 to 5,000 ns | 0 | 3,592 | 0 | 26,380 |
| 5,000 ns and more | 0 | 0 | 0 | 0 |

`full_hot_bucket` still used the working set of round 5, whose bank skew is described under
Misses above 5 us. In that run the hot bucket was answered at 20.000 M/s and the whole at
100.000 M/s with fills of 15.62 %. Its peaks were 67 of 128 park slots, 12 of 16 miss-table
entries and 10 of 16 write-back slots, and `full_rate` peaked at 12, 11 and 9.

| full_hot_bucket | d619135, round 5 | 60a6dd5, round 6 |
|---|---|---|
| Hits in the hot bucket's lane (lane 5), maximum | 1,958 ns | 1,245 ns |
| Hits in the other lanes, maximum | 1,046 to 1,062 ns | 942 to 966 ns |
| Hits at 1 us or more, other lanes | 14 to 34 per lane | none |
| Lane 5, pins to FT, maximum | 1,571 ns | 973 ns |
| Misses, maximum | 6,724 ns, 3 above 5 us | 4,596 ns, none above 5 us |

The new lane removes the blocked dispatcher, so the other lanes now meet 1 us beside the hot
bucket. Its own lane still misses 1 us by up to 245 ns, and its slowest hit spent 973 ns before FT
and 272 ns after. The probe added in 7971cbf names, for each hit that reaches FT late, how its lane
spent the last 90 core cycles. In a 2.5 ms run of bb6e637 both such hits (784 and 701 ns to FT)
came while the input FIFO's head lay on the set that a failed way claim held, 41 of the 90 cycles:

```
slow front: lane 5 tag 032150 at FT 784 ns after the pins, other bucket; last 90 cycles: input head on the held set 41, issued fill 4 replay 4 claim 7 input 24, spacing stalls 6, rejects 0, input level 14, parked 6
```

The hot bucket itself lies in the held set, since it is the bucket waiting for a way. Its new
operations only park, but the hold keeps every new operation on the set out of IS, and a third of
lane 5's input is the hot bucket, so the input FIFO stops behind its head for as long as the set is
held. The fix needed is in the lane: exempt from the hold an operation on the held entry's own
bucket, which parks and pins no way. That is one registered compare of the input head with the
held entry's tag. Two samples are thin evidence, but all 16 late hits of the `full_latency` run
below came the same way, and so did all 55 of a rerun of `full_hot_bucket` on 657f9fa with the
banks in turn (`+slow_front_ns=650`), with the head on the held set for 27 to 56 of the 90
cycles. That rerun gave hits up to 1,222 ns in lane 5 (43 at 1 us or more, the slowest 867 ns to
FT and 355 ns after) and 940 to 974 ns in the other lanes, and misses up to 3,236 ns against the
4,596 ns of the skewed banks. The fix has not been made.

### Misses above 5 us

The three misses above 5 us of round 5 did not recur on the new lane, so they were traced by
rerunning round 5's tree (d619135, in a build folder outside the repository) with the fill
probes of 60a6dd5 and the bank probes of 9c1166a added, on the same stream. The run repeated the
three misses to the nanosecond, and the fill probes placed the delay in channel A. Its four lanes'
fills waited up to 223 core cycles for the controller to take them and then up to 3 us for their
data.

```
slow answer: tag 05cd8b after 6724 ns, lane 3 entry 8, lane entry 346 ns after the pins
slow fill: lane 3 entry 8 set 134 tag 014 first 05cd8b held 5933 ns: way after 0, request after 2767 (16 cycles behind write-backs, 223 behind the controller, 0 write-backs pending at the miss), completion after 5844, installed after 5889, freed after 5933, 0 claims, chain peak 1
window 4: SDRAM A intake held by a full bank queue for 583 cycles
SDRAM channel A: bank shares 40.0 19.9 20.1 20.0 %, queue peaks 16 5 7 7 of 16, intake held by a full bank 583 cycles
```

The cause was the testbench's working set. The low two bits of the cache tag select the SDRAM bank,
and the working set gave the buckets of each set the tags 16 to 20, so the fifth bucket of every
set with five fell in bank 0 beside the first. Only those sets miss, and each of their five
buckets misses alike, so bank 0 took 40 % of each channel's accesses. Its queue of 16 filled,
and the controller's single intake register then held a bank 0 request and with it every request
to the other three banks, 583 cycles in the window of the misses. Hashed bucket indices spread
the banks evenly, so this is a fault of the test, not of the rated load. Commit 9c1166a gives the
fifth bucket the banks in turn from set to set.

| Misses, no rivals, 4 ms measured | Tags 16 to 20 (bb6e637, burst 8) | Banks in turn (9c1166a, burst 8) |
|---|---|---|
| Bank shares of channel A | 40, 20, 20, 20 % (d619135) | 25.1, 25.1, 24.9, 24.9 % |
| Bank queue peaks, of 16 | 16 in bank 0 (d619135) | 9 to 13 |
| Misses: p99, p99.99, maximum | 2,230, 3,350, 3,620 ns | 1,830, 2,550, 2,869 ns |

The controller keeps a weakness that the fix of the test only hides. A bank that takes far more
than its share fills its queue and stops the channel's other banks behind the intake register.
A DPU cannot aim at a bank through the hash, but a burst of evictions on one bank can do the same.
A fix would queue a request for a full bank beside the intake, or check the bank's room before the
crossing FIFO is popped. That lies in the SDRAM controller, and it has not been made. The round 2
transient in the first window after the table writes may have had the same cause, which was not
checked.

### Burst limit

`full_latency` without rivals (`+rival_period_ns=0`) keeps the hot bucket in the cache and sends
it bursts that lead their frames. From commit bb6e637 the bursts are spaced by whole frames so that
the stream keeps to the limit it tests, so a burst of N comes every ceil(N / 3.2) frames and only
a burst of 16 carries exactly 20 M/s. Runs of 1 ms settling and 4 ms measured, except the two
full-length rows:

| Burst | Spacing, rate | Commit | Hits: maximum, in the hot lane | Other lanes | Slowest hit, pins to FT and FT to CRC word |
|---|---|---|---|---|---|
| 6 | 320 ns, 18.75 M/s | bb6e637 | 949 ns | 885 to 908 ns | 419 + 530 ns |
| 7 | 480 ns, 14.58 M/s | 9c1166a | 998 ns | 876 to 909 ns | 464 + 534 ns |
| 7, 20 ms | 480 ns, 14.58 M/s | 9c1166a | 998 ns | 892 to 910 ns | 464 + 534 ns |
| 8 | 480 ns, 16.67 M/s | 9c1166a | 996 ns, 1,014 ns while settling | 885 to 910 ns | 448 + 548 ns |
| 8, from the start | 480 ns, 16.67 M/s | cfbcf2d | 1,014 ns | 870 to 893 ns | 510 + 503 ns |
| 8, due every 400 ns | 320 or 480 ns, 20 M/s | 60a6dd5 | 1,014 ns, 1,062 while settling | 878 to 918 ns | - |
| 16 | 800 ns, 20 M/s | 60a6dd5 | 1,157 ns, 1,809 hits at 1 us or more | 910 to 926 ns | 616 + 540 ns |

The burst of 7 kept every hit within 1 us over 20 ms, by 2 ns, and a burst of 8 passed 1 us in
each stream tried, so the interface's arrival limit is now 20 M/s with a burst of 7 (Policer
interface, section Latency). `tb/tests/full.txt` runs the burst of 7 for 20 ms and expects the
burst of 8 to fail in its first 2 ms. The margin is small, and the hit at 998 ns was 464 ns to FT
and 534 ns after it, the result path's own tail. Each descriptor of a burst reaches FT 14.2 ns
later than the one before it (22.2 ns per operation in the lane less 8 ns per word on the pins),
so a frame of 16 adds 213 ns. Meeting 16 needs a hit path of at most about 790 ns, against the
893 ns of uniform traffic, or a lane that takes one bucket's operations faster than one per two
cycles. The result path cannot give the 100 ns, because most of its tail is the wait for the frame
on the line and for its own frame, up to 35 tx cycles, and shorter frames would spend the result
link's margin. A one-cycle token loop would cut the cost of a frame of 16 to 47 ns.

### Back-pressure, link recovery and the arrival limit

`full_miss30` (10 ms measured), `full_link_recovery` and `full_latency` ran on commit cfbcf2d, so
with the working set spread over the banks. The first two passed.

| Run | Round 4 or before | Round 6, cfbcf2d |
|---|---|---|
| full_miss30: accepted rate, credit in use | 71.76 M/s, 512 of 512 words | 78.54 M/s, 512 of 512 words |
| full_miss30: SDRAM data bus per channel | 70 to 72 % | 77.6 and 78.0 % in the last windows |
| full_miss30: miss maximum, misses above 20 us | 154 us (round 2), p99 above 20 us | 64.1 us, 3,085 of 243,702 |
| full_miss30: operations answered, dropped, checker errors | 815,452, 0, 0 (round 2) | 889,516, 0, 0 |
| full_link_recovery: ready after the clock returned, after the storm began | 110.8, 111.8 us (8dce9e3) | 110.5, 111.5 us |
| full_link_recovery: frames reported dropped, operations sent again | 26, 256 | 26, 272 |

```
full_miss30: over 10000 us: offered 78.54 M/s, accepted 78.54 M/s, results 78.54 M/s, fills 30.24 %, frames held back 13413, credit peak 512
SDRAM channel A: bank shares 24.9 25.0 25.0 25.1 %, queue peaks 16 16 16 16 of 16, intake held by a full bank 625471 cycles
checker: full_link_recovery sent 523594, entered 523322, answered 523322, dropped 272 (0 by status), sweeps 3481
```

`full_latency` with its rivals, the run of the arrival limit, ran on cfbcf2d with bursts of 7
every 480 ns and the bucket's four rivals every 10 us, and failed as listed. The bucket missed
2,199 times and parked 74,196 operations. Hits reached 1,125 ns in its lane (175 at 1 us or more)
and 1,013 to 1,044 ns in the other lanes (4 to 10 each), while misses stayed within 3,510 ns. The
slowest hit took 484 ns to FT and 641 ns after it, and FT to the CRC word reached 676 ns against
532 ns under uniform traffic, so the excess of the other lanes lies in the result link. The
replays of a chain add their held-back results to the line, and the specification's arithmetic
(section Latency) allows one more frame of 144 ns for that, 1,019 ns in all, which the burst's
85 ns then exceeds. All 16 hits that reached FT more than 650 ns after the pins came while the
lane's input head lay on a held set (15 to 45 of the last 90 cycles), as in `full_hot_bucket`.

```
full_latency: hot bucket 8318428: 14.583 M results/s, 244436 hits, 2199 misses, 74196 parked over the whole run
latency hit: 1598045 results, mean 719 ns, p50 710, p90 800, p99 890, p99.9 950, p99.99 1010, max 1125 ns
latency hit: by lane, max and count above 1 us: 0: 1030 ns 7 1: 1013 ns 5 2: 1020 ns 4 3: 1028 ns 6 4: 1044 ns 5 5: 1125 ns 175 6: 1036 ns 7 7: 1028 ns 10
```

At 30 % misses each channel moved 78.54 M/s x 30.24 % x 32 bytes / 2 = 380 MB/s, above the
350 MB/s that 70 % efficiency gives, now that no bank takes two shares. Every bank queue was full
at some time and the intake waited on a full bank in half of the sdram cycles, which at saturation
only shows where the queue stands. The DPU model held back 13,413 frames, which is the intended
back-pressure.


## Release candidate

`make full-runs` ran every line of `tb/tests/full.txt` on f61eda4, whose RTL is that of c654947, three at a
time beside the seventh place and route, and ended with `4 passed, 2 failed (2 of the failures
expected, 0 unexpected results)`. The figures match round 5's on d619135 wherever both ran, because
the RTL between them differs only in the image marker of the register port.

| Run (f61eda4) | Hits: mean, p99.99, max | Misses: mean, p99.99, max | Result |
|---|---|---|---|
| full_rate | 690, 850, 892 ns, none at 1 us | 1,260, 3,090, 3,526 ns, none above 5 us | PASS, 100.00 M results/s |
| full_hot_bucket | 743, 1,650, 1,958 ns; lane 5 64,976 at 1 us or more, the others 1,046 to 1,062 ns with 14 to 34 each | 1,441, 3,750, 6,724 ns, 3 above 5 us | FAIL as listed: hit and miss latency |
| full_latency | 744, 1,640, 1,957 ns; lane 5 59,579 at 1 us or more, the others 1,036 to 1,086 ns | 1,433, 3,710, 4,116 ns | FAIL as listed: hit latency |
| full_miss30 | 8,111 ns mean, 15,997 ns max, from the pins while the credit holds the DPU back | 12,380 ns mean, 132,413 ns max | PASS, 70.5 to 73.0 M results/s accepted of 71 to 76 offered |
| full_link_recovery | 702, 990, 1,020 ns; 17 hits at 1 us or more in the windows after the two recoveries | 1,284, 3,180, 3,390 ns | PASS, 272 operations resent and none lost |
| full_bulk_init | - | - | PASS, 65,536 buckets in 2.773 ms simulated |

The three misses above 5 us of `full_hot_bucket` have a cause in the testbench. Its working set put
the fifth bucket of every set in SDRAM bank 0, so that bank took 40 % of each channel's accesses,
its 16-entry queue filled, and the controller's one intake register then held back requests for
all four banks. The testbench of this commit still has that working set. The hits above 1 us after
a link recovery come from the burst of resent descriptors, which the runs do not check against the
hit bound.

## Round 7, the arrival limit at the pins

Policer interface, section Latency, limits one bucket to 7 + T x 20 M/s descriptors in any
interval T, each arriving with its frame's CRC word. Up to round 6, `full_latency` spaced its
bursts of 7 by whole frames, one every third frame of 160 ns, so the bucket took 14.58 M/s and no
run held a bucket at 20 M/s in bursts of 7.

From commit 81009d4 the DPU model composes each frame of `full_latency` when its header leaves,
because only then is the time of its CRC word known exactly. A token bucket 7 deep, filled at one
descriptor per 50 ns, sets how many of the hot bucket's descriptors lead the frame. The model also
keeps, for every arrival of the hot bucket, the largest count over any interval ending there less
20 M/s times its length, and the test fails when that passes 7 or never reaches it (commit
70854da). Two shapes came out of this:

| Shape | Arguments | Hot bucket at the pins | Frames by hot descriptors, 20 ms run |
|---|---|---|---|
| A: a burst of 7 leads a frame of 16, each later frame takes the 3 or 4 the limit allows, and every 25 frames the bucket waits until a whole burst is due | default | 19.952 M/s | 7: 5,289, 4: 21,154, 3: 105,769 |
| B: bursts of 7 only, in frames of 12 every 120 ns, so a burst comes every 360 ns | `+hot_take=7,+per_frame=12` | 19.444 M/s | 7: 61,112 |

Each run met the limit exactly, with a largest excess of 7.000 descriptors, no frame beyond it,
no descriptor deferred by the shaper and every CRC word at its predicted time. Frames of 16 cannot
carry bursts of 7 faster than every 480 ns, and frames of 12 bring them within 10 ns of the 350 ns
that the limit allows.

### Main's RTL hangs in the warm-up

On 096cebe every run stops before its stream starts. The table writes of the warm-up never
finish, a miss table stays full, and the credit stays used up. Main's own testbench gives the same
in `full_rate` (338 operations open) and `full_latency` (308), so no full-length run can pass on
this RTL.

```
ERROR full_latency at 5218320 ns: table writes: traffic did not settle (308 operations open, 8575 queued)
[5318320 ns] full_latency: window 1: offered 0.00, sent 0.00, results 0.00 M/s, ... park peak 16, miss table peak 16, write-back peak 0, credit peak 512
```

This fits the meter lane's pick order of commit 2625c50, in which a due way claim goes ahead of
every replay, so that a lane whose miss table is full of installed entries and entries waiting
for a way can stop for good. To see where the shapes stand, they were run on a copy of the tree
outside the repository with one line changed in `meter_lane.sv`, so that no claim is picked while
every miss-table entry is busy and a replay is ready:

```
pk_next_claim  = !pk_next_fill && |claim_ready && !(&miss_busy && |replay_ready);
```

With that line the warm-up ended in 1,332 us. Every figure below comes from that copy with the
testbench of 70854da, seed 1 and the default skew, drift and board delay, and none of them is a
figure of main's RTL. They must be taken again on the lane that mends the hang.

### Results

| Run | Length | Hits: mean, p99.99, max | Hits at 1 us or more | Misses: mean, p99.99, max | Result |
|---|---|---|---|---|---|
| A, bucket cached | 20 ms | 706, 890, 964 ns | 0 of 1,693,270 | 1,268, 2,520, 2,917 ns | PASS |
| B, bucket cached | 20 ms | 681, 910, 949 ns | 0 of 1,691,265 | 1,242, 2,390, 2,701 ns | PASS |
| A, rivals every 10 us | 20 ms | 711, 940, 1,053 ns | 17 of 1,587,503, all in lane 5 | 1,331, 3,330, 3,573 ns | FAIL: hit latency |
| B, rivals every 10 us | 20 ms | 687, 940, 1,022 ns | 2 of 1,560,619, both in lane 5 | 1,323, 3,110, 3,573 ns | FAIL: hit latency |
| B, rivals every 10 us | 2 ms, unsettled | 687, 950, 996 ns | 0 of 155,804 | 1,329, 3,020, 3,142 ns | PASS |
| Bursts of 8 every 480 ns, held to a burst of 8, bucket cached | 20 ms | 718, 950, 1,037 ns | 5 of 1,681,860, all in lane 5 | 1,294, 2,590, 2,997 ns | FAIL: hit latency |
| The same | 2 ms, unsettled | 718, 940, 982 ns | 0 of 167,805 | 1,296, 2,400, 2,445 ns | PASS |
| Bursts of 8 every 480 ns in frames of 12, held to 8 | 300 us | 683, -, 958 ns | 0 of 25,208 | 1,263, -, 2,238 ns | PASS |
| A with a bucket 8 deep | 300 us | 706, -, 902 ns | 0 of 25,254 | 1,272, -, 2,349 ns | FAIL as intended: arrival limit |

Each 20 ms run answered 100.000 to 100.001 M/s with fills of 15.27 to 15.83 %, every sweep visit
due and no frame held back, and the checker found no error in the 2,220,174 to 2,220,182
operations of each. While the
bucket stays cached, both shapes keep every hit within 1 us, with the slowest in the bucket's own
lane (964 and 949 ns). With its rivals, the bucket missed 1,406 times and parked 107,837
operations, and lane 5 passed 1 us 17 times, up to 1,053 ns, while the other lanes stayed within
958 ns. The slowest hit spent 642 ns before FT and 411 ns after it. Each of the 7 hits that
reached FT more than 700 ns after the pins came while the lane's input head lay on the set held
for a way claim, in 45 to 59 of the last 90 cycles, as in round 6. Bursts of 7 every 360 ns with
the rivals gave the same picture, 2 hits above 1 us in lane 5 (1,022 ns, 586 ns before FT), none
in the 2 ms run of the same stream.

```
latency hit: by lane, max and count above 1 us: 0: 934 ns 0 1: 956 ns 0 2: 940 ns 0 3: 949 ns 0 4: 958 ns 0 5: 1053 ns 17 6: 934 ns 0 7: 940 ns 0
slow front: lane 5 tag 1eeabf at FT 715 ns after the pins, other bucket; last 90 cycles: input head on the held set 58, issued fill 8 replay 8 claim 7 input 23, spacing stalls 1, rejects 0, input level 13, parked 14
```

| Hot bucket, cached | Round 6, bursts of 7 every 480 ns (9c1166a) | Round 7, A (probe copy) | Round 7, B (probe copy) |
|---|---|---|---|
| Rate at the pins | 14.58 M/s | 19.952 M/s | 19.444 M/s |
| Hits: p99.99, max | 910, 998 ns | 890, 964 ns | 910, 949 ns |

The two columns run different RTL, so the table shows that the shaped streams cost no more than
the old one on a lane without the hang, not that the limit holds on main.

A bucket 8 deep broke the arrival check at once, and `make full-runs`' runner took the failure as
the listed one when given that line of `tb/tests/full.txt` alone:

```
[1550457 ns] dpu: bucket 8318428: 8.000 descriptors above the rate in an interval ending here, limit 7
ERROR full_latency at 1950320 ns: arrival limit exceeded: bucket 8318428 had 8.000 descriptors above 20 M/s in one interval against a burst of 7
FAIL top +test=full_latency,+hot_depth=8,... 172.1 s  failed as intended (arrival limit exceeded)
```

Bursts of 8 every 480 ns, held to a limit of 8, kept hits within 982 ns in 2 ms from the stream's
start, and passed 1 us from the seventh measured window of the 20 ms run on, 5 times in lane 5,
up to 1,037 ns. So the
hit bound still finds one descriptor above the burst, but only in a long run, and
`tb/tests/full.txt` checks it in both ways: a bucket 8 deep must fail the arrival check, and
bursts of 8 held to 8 must fail the hit bound over 20 ms. The margins are thin on both sides.
Bursts of 7 every 360 ns left 51 ns on the cached bucket, and bursts of 8 passed by 37 ns.

## Round 8, the replays' turn

Round 8 ran every row of `tb/tests/full.txt` on commit 7d37505, whose meter lane gives the
replays the turn after a claim passes FT (Policer specification, section Meter lanes). Its RTL and
testbench are those of the commit, unchanged. The binary came from `make full-tb-build`, and
`tb/run_tests.py` ran the list four at a time at `nice -n 10` with a time-out of 7,200 s, on a
machine shared with other jobs (16.7 to 17.9 us per wall second). The runner ended with `6 passed,
5 failed (5 of the failures expected, 0 unexpected results)`.

The warm-up no longer hangs. Every run wrote its table in 1,172 to 1,545 us and answered all of
its operations, and the checker reported no error in any run.

| Row | Hits: max, p99.99 | Hits at 1 us or more | Misses: max, p99.99 | Rates | Result |
|---|---|---|---|---|---|
| full_rate, 20 ms | 906, 850 ns | 0 of 1,692,131 | 3,056, 2,410 ns | 100.001 M/s, fills 15.31 % | PASS |
| full_hot_bucket, 20 M/s with rivals, 20 ms | 1,089, 930 ns | 6, all in lane 5 | 3,210, 3,020 ns | 100.000 M/s, 15.60 %, hot 20.000 M/s | FAIL: hit latency, listed miss |
| full_latency A, rivals, 20 ms | 1,178, 940 ns | 14, all in lane 5 | 3,530, 3,130 ns | 100.000 M/s, 15.65 %, hot 19.952 M/s | FAIL: hit latency, listed miss |
| full_latency B, rivals, 20 ms | 1,024, 940 ns | 6, all in lane 5 | 3,546, 3,180 ns | 100.000 M/s, 15.76 %, hot 19.444 M/s | FAIL: hit latency, listed miss |
| full_latency A, bucket cached, 20 ms | 946, 890 ns | 0 of 1,693,303 | 3,034, 2,490 ns | 100.000 M/s, 15.27 %, hot 19.952 M/s | PASS |
| full_latency B, bucket cached, 20 ms | 954, 900 ns | 0 of 1,691,333 | 3,129, 2,520 ns | 100.000 M/s, 15.37 %, hot 19.444 M/s | PASS |
| A with a bucket 8 deep, 300 us | 897, 880 ns | 0 of 25,289 | 2,296 ns | 100.017 M/s, 15.65 %, hot 19.447 M/s | FAIL as intended: arrival limit exceeded |
| bursts of 8 every 480 ns held to 8, cached, 20 ms | 1,024, 940 ns | 1, in lane 5 | 2,842, 2,500 ns | 100.000 M/s, 15.83 %, hot 16.667 M/s | FAIL as intended: hit latency reached |
| full_miss30, 10 ms | 14,680, 13,810 ns | held at the credit | 79,026, 79,026 ns | 78.37 M/s accepted of 78.38 offered, fills 30.25 %, credit 512 of 512 | PASS |
| full_link_recovery | 1,031, 980 ns | 5, in the windows after the outages | 2,712, 2,460 ns | 100.00 M/s, 104 M/s in the window after each outage | PASS |
| full_bulk_init, 65,536 buckets | - | - | - | 2.532 ms simulated, 25.88 M buckets/s | PASS |

A is a burst of 7 leading a frame of 16 with 3 or 4 in each later frame, and B bursts of 7 every
360 ns in frames of 12, both held to 7 + T x 20 M/s at the pins (round 7). Every shaped run of a
bucket 7 deep met the limit exactly, with a largest excess of 7.000 descriptors, no frame beyond it and every CRC word
at its predicted time. `full_hot_bucket`'s stream peaked at 4.037. With the rivals the hot bucket
missed 1,334 (full_hot_bucket), 1,427 (A) and 1,969 (B) times and parked 102,802, 108,719 and
134,545 operations. Every 20 ms run made 9,375 sweep visits of 9,375 due and held back no frame.
The link recovery run resent 288 operations from 27 dropped frames, and `full_miss30` held the
DPU back with the whole credit while the SDRAM intakes stopped behind a full bank queue for
23,000 to 38,000 cycles a window. The latency of these two runs is not a target.

| Hits, maximum | Round 7, probe copy of 096cebe | Round 8, 7d37505 |
|---|---|---|
| full_hot_bucket | 1,222 ns (round 6, 657f9fa) | 1,089 ns |
| A, rivals | 1,053 ns | 1,178 ns |
| B, rivals | 1,022 ns | 1,024 ns |
| A, cached | 964 ns | 946 ns |
| B, cached | 949 ns | 954 ns |
| Bursts of 8 held to 8 | 1,037 ns | 1,024 ns |

### Hits above 1 us

In the rate and arrival-limit runs every hit above 1 us lay in lane 5, the hot bucket's lane, and
every other lane kept its hits within 993 ns. Two waits lead there.

In `full_hot_bucket` and in A with rivals, the slowest hits wait in front of FT, on the set held
for the hot bucket's way claims, as in rounds 6 and 7. The slowest of A took 841 ns to FT and 337
ns after it, and that of `full_hot_bucket` 791 and 298 ns. In each run 7 hits reached FT more
than 700 ns after the pins, each while the input head lay on the held set in 29 to 49 of the last
90 cycles. The other hits above 1 us reached FT sooner.

```
latency hit: by lane, max and count above 1 us: 0: 953 ns 0 1: 961 ns 0 2: 938 ns 0 3: 993 ns 0 4: 945 ns 0 5: 1178 ns 14 6: 946 ns 0 7: 954 ns 0
slow front: lane 5 tag 1eea9c at FT 859 ns after the pins, other bucket; last 90 cycles: input head on the held set 49, issued fill 6 replay 5 claim 8 input 21, spacing stalls 1, rejects 0, input level 19, parked 10
```

A trace of lane 5 around the slowest hit, at 21.63 ms (`+trace_us`, with the copy of the testbench
described below), shows the lane taking 7 operations from its input in 600 ns, with the rest of its
issue cycles given to fills, replays and way claims or left idle, while its input FIFO filled from 5
to 20. Six hits above 1 us (1,002 to 1,178 ns) then reached FT within 400 ns, 693 to 859 ns after
the pins.

In B with rivals no hit reached FT 700 ns after the pins (lane 5 at most 649 ns). A rerun of the
first 10 ms measured, on a copy of the testbench outside the repository that prints every hit above
990 ns, gave the same windows and four such hits, all in lane 5, 423 to 437 ns to FT (the other
lanes at most 379 ns) and 567 to 600 ns from FT to the CRC word (at most 613 ns in the 20 ms run). A
trace of lane 5 (`+trace_us`) over the window of the 1,016 ns hit shows it replaying the hot
bucket's chain after a fill, which drained from 28 to 15 operations in the 1.6 us before the hit
reached FT, with a replay in 3 or 4 of every 9 issue cycles and at most 6 operations in the input
FIFO:

```
diag slow hit: tag 07be4f bucket 3231514 lane 5 latency 1016 front 423 back 593
trace lane 5: input level peak 6 of 32, now 4, park peak 17, chain peak 15, issue 9 cycles: fill 2 replay 3 sweep 0 input hot 4 other 0, spacing stalls 0, rejects 0, dispatcher blocked 1 cycles, lane 5 for 1
```

The longer way to FT fits the issue cycles that the replays take. Where the results then wait
was not split for these hits. In the run's slowest result path the wait lay between the merge
output and the framer, where the results of every lane meet (186 of 613 ns). The one hit above
1 us of the bursts of 8 took 463 ns to FT and 561 ns after it, and was not traced.

### Not run in round 8

Every row of `tb/tests/full.txt` ran. Nothing ran on another seed, skew, drift or board delay, `make
full` was not run end to end (the runner was called as its `full-runs` target does, but with four
jobs), and no whole-table initialisation ran in this testbench. The two traces and the printed hits come
from reruns of A and B with rivals on the copy of the testbench, which is not committed.

## Sweep

Under full load the sweep entered the lanes 9,375 times in 20 ms against 9,375 due (one per
192 core cycles, 468,750 per second), and 234 or 235 times in every window of 500 us. At that pace a
pass over 8,388,608 buckets takes 8,388,608 x 192 / 90 MHz = 17.9 s, 75 % of the half wrap of
2^31 / 90 MHz = 23.9 s. The run covers 0.11 % of a pass, so it shows the visit rate, not the pass.
In round 1 the table valid bit was not driven and the sweep made no visit.

## Link recovery

In `full_link_recovery` the forwarded clock stops for 5 us at full load, and 2 ms later 24 frames
in a row carry a bad CRC. The DPU model's view:

```
[2600920 ns] dpu: forwarded clock stops for 5000 ns
[2602071 ns] dpu: link state 1 -> 2
[2605920 ns] dpu: forwarded clock runs again
[2716391 ns] dpu: link state 0 -> 1
[2716703 ns] dpu: drop report for receive frames 20518 to 20519
[4718039 ns] dpu: link state 1 -> 0
[4827935 ns] dpu: link state 0 -> 1
[4828823 ns] dpu: drop report for receive frames 44402 to 44425
```

The 26 frames in the two drop reports held 240 descriptors, which the DPU model sent again under
new tags. After each outage the backlog of the DPU's queue went out at 104 M/s for one window,
with latencies up to 18 us while it drained, and the next window was back at 100.00 M/s.

In round 2 the test waited for all 24 bad frames to be sent before it looked for the retrain. The
retrain starts after the 17th, and the last seven went out once the link was ready again, so the
test waited forever and was stopped. Its log shows the same recovery (ready 111.1 us after the
clock returned, 112.1 us after the storm began). The test now waits up to 100 us for the retrain
and fails if it does not come.

## Checks seen to fail

Each check was seen to fail on a bad input, in short runs of 100 us settling and 200 us measured
on the round 3 tree, or in the runs above.

| Check | Bad input | Message |
|---|---|---|
| Sustained rate | `+frames_per_us=5.5` (88 M/s offered) | `results reached 88.020 M/s against 100.0` |
| Result link rate | the same | `the result link carried 2.8166 Gb/s of results against 3.20` |
| Raw rate of the pins | `+frame_gap_words=1` (one idle word after each frame) | `the receive pins carried 118.42 M words/s against 125` |
| Hit latency | every run at full load | `hit latency reached 1052 ns against 1,000` (round 1) and others |
| Miss latency | first window of round 2 | `miss latency reached 8206 ns against 5,000` |
| Fill ratio | round 1 hot bucket run, working set not corrected | `fills were 12.43 % of operations, below 15.0 %` |
| Sweep visits | round 1, table valid not driven | `0 sweep visits, 9375 due` |
| One bucket's rate | `+hot_period_ns=60` (16.7 M/s) | `the hot bucket was answered at 16.670 M/s against 20` |
| Back-pressure at 30 % misses | `+miss_percent=15` | `credit in use peaked at 80 words, so the device never held the DPU back` |
| One bucket's arrivals within the limit (round 7) | `+hot_depth=8` | `arrival limit exceeded: bucket 8318428 had 8.000 descriptors above 20 M/s in one interval against a burst of 7` |
| One bucket's arrivals reaching the limit (round 7) | the same | `the hot bucket's arrivals peaked at 8.000 descriptors above 20 M/s, not the limit's burst of 7` |

The checks on frames held back, receive frames dropped, a missing fate, the link recovery, the
retrain after the storm and the count of initialisation writes were not seen to fail. In round 6
the hit latency check failed as intended on a burst of one descriptor above the arrival limit
(`+hot_burst=8`, `hit latency reached 1014 ns against 1,000`, commit cfbcf2d). The fill, bank,
slow-answer and slow-front probes of round 6 print figures and check nothing. The bank probe was
seen to show the skew it reports (40 % in bank 0 on d619135), and the others were checked only by
reading their lines against each other.

The checks added in round 5 sit in the transmit bench and in the top-level testbench. Each was
seen to fail on a planted fault, the first five through `make mutants-link`
(`tb/link/plant_faults.py`, 13 of 13 caught), the last two on copies of the tree with
`result_header_corruption`.

| Check | Planted fault | Message |
|---|---|---|
| Taken count in every header | header carries taken + 1 | `frame 65535 taken 101, expected 100` |
| Status frame's word | bit 0 of the status word set | `status frame payload '{'hffff0001}, expected ffff0000` |
| Status frame's count | status frame of two words | `status frame with count 2` |
| A backlog leaves at 115 M/s or more in frames of 32 | frames never longer than 16 | `a backlog left at 110.9 M results/s, below 115` |
| Merge output to CRC word at most 382 ns at 100 M/s | 20 synchroniser stages in the crossing | `a result took 385.7 ns from the merge output to its CRC word, more than 382` |
| DPU model's kept words match a found frame | words numbered from 0 | `candidate frame at word 27863 does not match the words kept` |
| Frame boundary found within 68 words | candidates only after an idle word | `the frame boundary was found again 77 words after it was lost, more than 68` |

## Not run or not reached

* The hit latency target is met with uniform traffic (906 ns in round 8) and beside a bucket held
  to the arrival limit at the pins while it stays cached (946 and 954 ns for the two shapes, round
  8). It is missed beside such a bucket that misses every 10 us, in that bucket's own lane only
  (1,178 ns at the limit and 1,089 ns in `full_hot_bucket`, round 8), because the input waits
  behind the set held for its way claims, and with bursts of 7 every 360 ns while the lane
  replays the bucket's chain (1,024 ns, section Round 8, the replays' turn). The runs that show it are listed as misses in
  `tb/tests/full.txt`, and the fix needed lies in the lane.
* The check that the hot bucket's arrivals reach the limit was seen to fail only above it, never
  below.
* The slow misses of round 5 came from the working set's bank skew (section Misses above 5 us).
  The SDRAM controller's intake still stops a channel behind one full bank queue, which was not
  changed.
* A whole-table bulk initialisation was not run. The range of 65,536 buckets took 2.521 ms of
  simulated time and 220 s of wall time (26.0 M buckets/s), so the 8,388,608 buckets would take
  323 ms simulated and about 7.8 hours, and the SDRAM models would hold 33.5 M words. Note that
  each initialisation write also reads its entry (32,805 reads and 28,709 writes on channel A).
* A full sweep pass (17.9 s) is far beyond reach, so the runs show the visit rate only.
* The cause of the transient in the first window of round 2 was not found. It did not recur with
  the reworked lane of round 3. The bank skew of the working set may explain it, which was not
  checked.
* At 30 % misses some misses waited up to 154 us (p99 above 20 us), while the channels were 71 %
  busy. In round 6, with the banks evenly loaded, the maximum was 64.1 us. The requirements set no latency beyond the rated misses, so this is not a missed target.
  A likely cause is that a lane sends a fill only while none of its write-backs waits, which at
  saturation starves fills. It was not confirmed.
* Every run used seed 1 with the default skew, drift and board delay. No other corner ran at full
  length.
* The runs were started by calling the binary with the arguments of `tb/tests/full.txt`, one
  process each, so that their progress could be watched. `make full` itself was not run end to
  end. The binaries were built with the command of `full-tb-build` at `-j 1`, and the runner was
  run on the `full_bulk_init` line alone with the round 3 binary (`1 passed, 0 failed`).
* Round 1 ran on a copy of the tree in which two lines of the testbench, later made in the tree
  itself, were added by hand: the hook that calls the full tests from tb_top and a final read-back
  limit that grows with the number of buckets.
* The latency histograms of rounds 1 and 2 include the settling time. From round 3 they cover the
  measured windows only, but the round 3 runs listed above were built before that change except
  `full_link_recovery` and the run without rivals.
* The DPU model fills the idle words between frames with ack-only frames, so the receive pins
  carry 124.9 M words/s even at 100 M/s.

## Round 8 again on cdc622f

Commit cdc622f changes the rx reset's response to a lost clock and reverts the register port's
asynchronous IO release, so full_rate and full_link_recovery ran again on its RTL (`make
full-tb-build`, then `tb/run_tests.py` on the two rows of `tb/tests/full.txt`, two at a time). Both
passed with the same figures as on 7d37505, and the checker found no error.

| Row | Hits max, p99.99 | Misses max, p99.99 | Rates | Wall |
|---|---|---|---|---|
| full_rate | 906, 850 ns | 3,056, 2,410 ns | 100.001 M/s, 15.31 % fills, 9,375 of 9,375 sweep visits | 1,362 s |
| full_link_recovery | | no answer above 5 us | 288 operations resent, none lost or answered twice | 414 s |

The other rows were not run again on cdc622f.
