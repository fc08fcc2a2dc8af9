# In-flight flag expiry on the lane bench

A lane keeps an in-flight flag for each miss-table entry and write-back slot, and 2^15 core cycles
after the last core reset ends it clears the flags of the free ones (Policer specification, section
Requests in flight). The lane of 7784a36 cleared every flag at that edge. A fill sent after the
reset and completing just after the expiry then stopped the simulation on the lane's check,
"completion of fill N, which is not in flight", and a fill loaded in the expiry cycle lost its flag.
2da0c45 keeps the flags of busy entries and slots, and 8e9c321 added an assertion that no drain is
forced while the count runs. Before this change no scenario of the lane bench reached an expiry,
because each run ended within a few thousand cycles of its core reset.

The bench (`make lane-ctl-test`) gains two scenarios on its four seeds. `flag_expiry` drains the
lane, resets it for 16 cycles and runs traffic on 24 buckets of three sets until 5,000 cycles past
the expiry, then reads every bucket back. The SDRAM side holds the completions of the requests that
it takes from 300 to 150 cycles before the expiry. Their fills are due two cycles ahead of it, so
that one of them clears its flag at the expiry edge and the rest after it. The request port then
stays closed and takes one request two cycles ahead, so that the empty request register is loaded
again at the edge. Afterwards the write completions are held for 2,000 cycles and then every
completion for 800, so that every entry and every slot must be taken again. A run that misses any of
these events fails with "expiry not exercised", and an entry or slot not used again fails on its
own. `expiry_held_epoch` stops SDRAM as a channel in its sdram reset does, forces the drain, resets
the lane and keeps the channel held. It offers 72 operations on 24 fresh buckets, checks that no
entry of a held fill is sent for another bucket before the expiry, and releases the channel once all
of them have been, which advances the epoch and discards every queued request. Both scenarios read
the lane's own counter to confirm the expiry edge, and every fill completion is checked to carry the
bucket of the last fill sent under its id. Results go through the reference model as in every
scenario.

## Results

The bench is that of this change, and the RTL that of the commit named. On 7784a36 the lane file
was taken from that commit into a scratch build, and every other source is unchanged since then.

| Lane RTL | Scenario | Seeds | Outcome | Message |
|---|---|---|---|---|
| 7784a36 | flag_expiry | 1 to 4 | fail | `[183450] completion of fill 5, which is not in flight` (seed 1), fills 9, 1 and 15 on seeds 2 to 4, each at the edge after the expiry |
| 7784a36 | expiry_held_epoch | 1 to 4 | pass | |
| 7784a36 | the 27 earlier scenarios | 1 to 4 | pass | |
| 7784a36 | drop_in_count | 1 | fail, bench checks only | `drain forced inside the in-flight flags' count after a core reset`, `the lane dropped inside the flags' count and did not stop` |
| 8e9c321 | flag_expiry | 1 to 4 | pass | |
| 8e9c321 | expiry_held_epoch | 1 to 4 | pass | |
| 8e9c321 | `make lane-ctl-test`, 29 scenarios | 1 to 4 | pass, 116 runs | |
| 8e9c321 | drop_in_count (`make lane-ctl-premise`) | 1 | fail, as intended | `[153805] %Error: meter_lane.sv:2133: Assertion failed in TOP.meter_lane: drain forced while the in-flight flags of the last core reset have not expired` |

The events of `flag_expiry` on 8e9c321 were these. The lane's counter ended at the expected edge
on every seed.

| Seed | Expiry edge (cycle) | Loaded at the edge | Flag cleared at the edge | Fills across | Write-backs across |
|---|---|---|---|---|---|
| 1 | 183,449 | fill | fill | 10 | 12 |
| 2 | 185,042 | write-back | fill | 6 | 8 |
| 3 | 188,040 | write-back | fill | 9 | 11 |
| 4 | 184,351 | write-back | fill | 7 | 9 |

Every fill across the expiry was sent and completed within 400 cycles of it. In
`expiry_held_epoch` 15 or 16 fills of the current epoch were held in the channel across the core
reset, so the lane had at most one free entry until the expiry. The held entries were sent for
fresh buckets 7 to 94 cycles after it, and the release discarded 43 to 47 requests. On 7784a36 this
scenario passes as well, because nothing completes while the channel is held and the release clears
every flag, so the old expiry changes nothing that can be seen.

The machine was shared, and its load moved the wall time of `make lane-ctl-test` (bench compiled
each time) between 1 min 47 s on 8e9c321 and 1 min 43 s and 2 min 18 s with this change. Run one
after the other without compiling, the 108 earlier runs took 111 s with the bench of 8e9c321 and the
116 runs 94 s with this one. The eight new runs take about 10.6 s.

## Checks seen to fail

| Bad input | Run | Message |
|---|---|---|
| `LANE_TB_FAULT=quiet`, no traffic after the core reset | flag_expiry 1 | `expiry not exercised` |
| `LANE_TB_FAULT=stale`, a held fill completed in the current epoch 20 cycles after its entry was sent for another bucket | expiry_held_epoch 1 | `fill completion for an entry that a later fill has taken`, then `read data word` on bucket 100009 |
| Scratch lane whose expiry overrides a completion's clear in the same cycle | flag_expiry 1 to 4 | `entry not taken again after the expiry` (entries 6, 7, 15 and 8) |
| Scratch lane that drops the flag of a fill loaded at the expiry edge | flag_expiry 1 | `completion of fill 9, which is not in flight`. Seeds 2 to 4 pass, because a write-back was loaded at the edge |
| Scratch lane whose count starts at 1 | flag_expiry 1 | `the lane's flags expired elsewhere than 2^15 cycles after the core reset` (edge 183,448) |
| Scratch lane whose core reset clears the flags | expiry_held_epoch 1 | `entry of a held fill taken before the flags expired`, 32,501 cycles early |
| `drop_in_count`, drain forced 4,500 cycles after a core reset | seed 1 | the lane's assertion above, after the bench's own premise check |

The scratch lanes were edits of `meter_lane.sv` in the build folder and are not kept.

## Forced drains and the premise

Every scenario that forces a drain (flush_drop, drop_busy, drop_late_fill, drop_no_entry and
expiry_held_epoch) does so with no core reset before it, only power-on reset, which leaves the
count stopped. The bench now prints the distance from the last core reset at each forcing and fails
a forcing inside the count. None of the existing scenarios had to change.

## Not checked

- The channel model executes 60 cycles after a release, not after the 200 us initialisation, so
  a channel that leaves its reset just before the forcing and holds requests of the new epoch into
  the count is not run.
- No request or completion is lost at a core reset, so a free entry whose flag stays set for that
  reason (the trace message_flag_leak) is reached only through the held channel.
- A second core reset inside the count, which restarts it, is not run.
- The load at the expiry edge is a fill only on seed 1 of the four (4 of 24 seeds tried), because a
  staged write-back goes first. A fill loaded at the edge is the case in which a lost flag shows.
- The expiry edge is confirmed by reading `expiry_run` and `expiry_count` inside the lane, so a
  rename of either stops the bench from compiling.
- Only one lane was run, and the top-level testbench was not run.
- expiry_held_epoch on seed 16, outside the CI seeds, stops on main and on 7784a36 at cycle 24,845,
  before its drain, on the lane's assertion "entry 7 waits for a way 100 cycles after one of set 175
  came free". Exactly one write-back slot was free, and an sdram reset at cycle 24,728 held the
  write completions. A claim needs two free slots, while the assertion counts whenever one is free,
  so the assertion is stricter than the RTL's claim rule. It was not changed here.
