# Model checking of the lane protocols

You run both Murphi models with `make model`. It needs rumur and a C compiler. Each model is
turned into a C verifier, compiled with `-O2 -mcx16`, and run on two threads with a limit of five
minutes. `formal/murphi/check.sh` fails if a tool is missing, no state count is reported, the
limit is reached, or the result is not the expected one. A model checks ownership of each bucket,
token values and per-bucket order against a sequential reference, and deadlock. Deadlock is
checked as a liveness property that every state can still reach the state in which every
operation has completed. That check also catches livelocks.

Token counts and timestamps are abstracted to counters. Every operation on a bucket adds one,
so the k-th operation on a bucket must find k-1 and leave k. A table write sets the count
instead and starts a new profile version.

The figures under Results come from the first `make model` run (10 min 4 s in total, load average
about 5 on 15 cores). Those in the section on the lane RTL come from a second run after the
pipeline model was changed (12 min 0 s in total, load average about 9).

## Results

| Model | Size | States | Rules fired | Time | Result |
|---|---|---|---|---|---|
| message | 3 buckets, 1 way, 2 miss entries, 3 park slots, 3 write-back slots, 5 operations, 1 sdram reset | 3,929,797 | 13,669,227 | 159 s | pass |
| pipeline | 3 buckets, 1 way, 2 miss entries, 2 park slots, 2 write-back slots, 3 input operations and 1 sweep | 623,065 | 1,377,550 | 22 s | pass |
| pipeline, 2 ways | as above with 2 ways and no sweep | 242,533 | 647,372 | 18 s | pass |

## Message model

`formal/murphi/message.m` contains one lane with its cache set, miss table, park list and
write-back buffer, the request FIFO to the SDRAM controller, the completion FIFO back, and the
controller with its bank queue (3 requests) and the SDRAM contents. The FIFOs survive an sdram
reset. The reset clears the bank queue and advances the epoch at its release, and the lane sees
the new epoch some time later. A completion that the lane state does not expect is an error.

The plan says that open requests are sent again in their original order, but not whether new
requests may go out in between. When they may, the model fails "current copy" after 52,405
states. An older write-back of a bucket that has been filled from the write-back buffer, updated
and evicted again goes out after the newer one, and SDRAM keeps the stale entry. The shortened
trace is in `tests/cases/murphi/message_reissue_order.txt`. The fix holds every new request back
until all marked requests have been sent again.

| Variant | Result |
|---|---|
| new requests allowed during reissue (the plan as written) | fails "current copy" |
| new requests wait until every reissue is sent | passes |

## Pipeline model

`formal/murphi/pipeline.m` steps the lane one core cycle per rule. The stages are IS, TG, FT, RD,
EX, AD, DC and WR. EC, PF and M1 to M3 are pure delay for the protocol and are merged into EX. That shortens the span from RD to AD from six cycles to two, but the forwarding
rule below is the same for every distance. The model contains the tag and data RAM of one set,
the miss table, the park chains, the write-back buffer, fill returns and write-back completions
at any time, the sweep port and the input FIFO. Victim choice is free among the legal ways, which
covers every replacement policy.

The plan as written failed three times, and each fix is the smallest rule that passes.

| Run | Failure | Fix |
|---|---|---|
| a miss without resources waits at FT | "all operations complete": the fill and the replay that would free a victim cannot pass FT | reject at FT, and return the rejected operation and the one in IS to the heads of their queues |
| only the DC to AD bypass | "token value": an operation three stages behind another on its bucket reads the RAM before the write and reaches AD after the bypass has passed | every operation from RD to AD takes the tokens of the operation in WR on the same bucket |
| the operation in IS pins the victim way | "all operations complete": a sweep miss and a descriptor in IS are rejected and reissued in the same order forever | only operations in RD to WR pin a way |

The traces are in `tests/cases/murphi/pipeline_miss_waits_at_ft.txt`,
`pipeline_forward_distance.txt` and `pipeline_victim_pinned_by_is.txt`. These three runs used the
first version of the model, which had no TG stage.

## Pipeline model after the lane RTL

The lane RTL was written from the rules above and differs from the first model in six points. The
model now follows the RTL in each of them, and every property still holds, so none of the
differences needs a change to the RTL.

- After a reject, IS stays empty for one cycle.
- A fill's miss-table entry becomes installed when the fill passes FT. IS selects from the tables
  as they stood at the start of the cycle, so the first replay reaches FT four cycles after its fill
  (three without TG).
- Every queue is popped only when its operation passes FT. A replay keeps its park slot until then,
  so a park can be rejected while a replay sits in IS, TG or FT.
- A fill that found its entry in the write-back buffer reads the slot at its RD. The slot stays
  busy until then, even when its write has already completed.
- Operations given back by a reject keep their order in the input FIFO and in the park chain.
- TG sits between IS and FT. It looks up the tags, the miss table and the legal victim ways, and
  sees the update that the operation in FT makes in the same cycle. The operation that leaves FT
  for RD counts as pinning its way. The loop spacing stall compares IS with TG, and the table-write
  stall covers TG to DC.

The first model put given-back operations at the head of their queue one at a time, so two
operations of one bucket came back in reverse order. Its sequence numbers were taken at FT, so it
could not see this. The model now numbers input operations on arrival and checks "input order" at
FT. The old give-back fails it (variant 12), and the trace is in
`tests/cases/murphi/pipeline_give_back_order.txt`. The RTL pops at FT and is not affected.

Two more variants show that the new rules are needed. A completion that frees a pinned write-back
slot fails "fill from a released write-back slot" (variant 13,
`tests/cases/murphi/pipeline_pinned_slot.txt`). A TG lookup without the same-cycle FT update fails
"single owner" after four cycles (variant 14, `tests/cases/murphi/pipeline_tg_forwarding.txt`).

Buckets are now a symmetric set (scalarset), which cut the one-way state count by a factor of about
six. The input FIFO holds 3 operations, because operations in IS to FT now stay in it.

The second `make model` run passed all 25 checks. The first run's pipeline figures are kept for
comparison. The message model did not change.

| Model | First run (no TG, queues popped at IS) | Second run (RTL rules) |
|---|---|---|
| message | 3,929,797 states, 159 s, pass | 3,929,797 states, 181 s, pass |
| pipeline, 1 way, 3 operations and 1 sweep | 623,065 states, 22 s, pass | 229,809 states, 18 s, pass |
| pipeline, 2 ways, no sweep | 242,533 states, 18 s, pass | 85,499 states, 5 s, pass |
| pipeline, 2 ways, 1 sweep | stopped by the limit after about 7.1 million states | 2,894,285 states, 236 s, pass (separate run) |
| pipeline variant 1 (liveness) | not recorded | 230,027 states, 44 s, fails as expected |
| pipeline variants 12 to 14 | not present | 5,510, 11,211 and 3,275 states, fail as expected |

Before the change to a symmetric set of buckets, the same one-way model with the RTL rules passed
with 1,340,749 states in 104 s, and variant 1 took 224 s, too close to the limit.

## Write-back buffer without fills from it

The whole image did not fit the device, and the fill path from the write-back buffer with its
ordering of several copies of one bucket cost about 1,500 cells per lane. It was removed. Every
fill now reads SDRAM. A write-back slot is pending (waiting to be sent) from the miss that
creates it until it is sent, and again after a new epoch until it is sent again. A lane sends a
fill only while none of its slots is pending, so a write-back created before a miss reaches the
controller ahead of the miss's fill, and the controller's order per entry index makes the fill
return the written data. The buffer then never holds two copies of one bucket, and a slot is
freed when its write completes in the current epoch.

In the message model a miss leaves its fill and its victim's write-back pending, and separate
rules send them. Write-backs go in any order. A fill is staged only while no write-back is
pending, and it may leave later even if a write-back has become pending since. That covers a lane
that checks at staging as well as one that checks when the request leaves. A new epoch drops the
staged fill and sets every open request pending. The guard that held every miss
back while a reissue was open is gone, because the lane has none. The new invariant "one
write-back copy per bucket" is checked in every state.

With the rule kept that marked requests (those sent again after a new epoch) go ahead of new
ones, the model at two ways fails "all operations complete" after 173,590 states. An sdram reset
marks an open fill, and a miss then evicts a valid way. The fill waits for the new write-back,
the write-back waits for the marked fill, and the lane stops. The one-way model cannot show this,
because the open fill reserves the only way. The trace is in
`tests/cases/murphi/message_marked_fill_deadlock.txt`, and variant 9 keeps the rule. The model
now gives marked requests no priority. A separate run that applies the rule only among requests
of one kind also passed (2,166,466 states, 90 s, two ways and four operations).

The third `make model` run gave the figures below (12 min 58 s in total, load average about 6).
It passed all 30 checks. The message model at two ways and five operations was stopped by the
limit after about 10.2 million states in a separate run, so `make model-message-2way` runs four
operations.

| Model | Second run | Third run |
|---|---|---|
| message, 1 way, 5 operations | 3,929,797 states, 13,669,227 rules, 181 s, pass | 2,336,644 states, 7,854,282 rules, 110 s, pass |
| message, 2 ways, 4 operations | not run | 1,932,130 states, 6,051,606 rules, 86 s, pass |
| message variant 8 (liveness) | not recorded | 2,344,054 states, 158 s, fails as expected |
| message variant 9 (marked requests first) | not present | 173,590 states, 7 s, fails as expected |

The pipeline model was not changed in this round. It still takes fills from the write-back
buffer with pinned slots and stalls IS only behind a table write to the same bucket, so the
removal of that path and the wider table-write stall are not yet checked in it. Its figures in
the third run equal those of the second.

## Pipeline model without fills from the write-back buffer

The pipeline model still took a fill from the write-back buffer and held IS only behind a table
write on the same bucket. It now follows the changed protocol. A miss leaves its fill pending,
and a valid victim goes to a write-back slot that is pending from FT. Separate rules send a
write-back (in any order), send a fill while no slot is pending, return a fill and complete a
write. A fill takes its data when it is sent, from SDRAM or from a write-back of its bucket that
was sent before it, because the controller executes requests to one entry index in arrival order.
It returns only after that write has completed, because completions leave in execution order. A
slot is freed on its write completion and nothing pins it. The invariant "one write-back copy per
bucket" is checked in every state. A fill is sent in one step, so the model checks for pending
write-backs when the request leaves, as the RTL does.

IS now holds while a table write is in FT to DC on the set of the operation in IS. The buckets of
the model share one set, so the set compare always matches and every table write in FT to DC holds
IS. The former stall compared the bucket over TG to DC, where TG was already covered by the spacing
stall.

The pipeline targets were run alone for this change (`make model-pipeline`,
`model-pipeline-2way` and `model-pipeline-breaks`, 6 min 19 s in total, load average about 5),
followed by `make model-pipeline-2way-sweep`. The message targets were not run again. The
"before" figures of the one-way and two-way runs come from the unchanged model, run again just
before the change.

| Model | Before (fills from the write-back buffer) | After |
|---|---|---|
| pipeline, 1 way, 3 operations and 1 sweep | 229,809 states, 483,525 rules, 18 s, pass | 223,775 states, 485,603 rules, 21 s, pass |
| pipeline, 2 ways, no sweep | 85,499 states, 131,927 rules, 6 s, pass | 88,651 states, 149,623 rules, 5 s, pass |
| pipeline, 2 ways, 1 sweep | 2,894,285 states, 236 s, pass (second run) | 2,801,233 states, 5,650,675 rules, 224 s, pass |
| pipeline variants | 14, each fails on its property | 16, each fails on its property, 321 s for all |

Variant 13 went with the pinned slot, and its number now marks a fill sent while a write-back is
pending. The fill overtakes the write of its bucket at the controller and returns the entry as it
was before, which fails "previous timestamp". Variant 15 lets a fill return before the write
completion of its bucket. The bucket is then evicted again while its first copy is still in the
buffer, which fails "one write-back copy per bucket". Variant 16 counts a table write in the stall
from issue until it executes. A single table write that misses then parks and holds IS against its
own fill, which fails "all operations complete". The three variants failed after 71,236, 15,946
and 99,555 states. The traces are in
`tests/cases/murphi/pipeline_fill_before_writeback.txt`, `pipeline_fill_overtakes_write.txt` and
`pipeline_parked_write_stall.txt`. The trace `pipeline_pinned_slot.txt` describes the removed rule,
and no variant reproduces it any more.

The model cannot show that the table-write stall is needed. Separate runs on copies of the model
changed the stall and the forwarding at RD of the profile and last visit of a table write in
flight.

| Table-write stall | Forwarding from a write | 1 way | 2 ways, no sweep |
|---|---|---|---|
| set, FT to DC | yes | pass, 223,775 states | pass, 88,651 states |
| set, FT to DC | no | pass, 223,775 states | pass, 88,651 states |
| bucket, FT to DC | yes | pass, 234,441 states | pass, 94,575 states |
| bucket, FT to DC | no | pass, 234,441 states | pass, 94,575 states |
| none | yes | pass, 250,098 states | pass, 98,967 states |
| none | no (variant 10) | fails "profile version" | fails "profile version" |

Either the stall or the forwarding is enough. Both forms of the stall keep a later operation on the
bucket out of TG until the write has reached WR, so no operation meets a table write in flight at
RD, and removing the forwarding leaves the state count unchanged. The stall on the set is kept as
the specification's choice. The model has one set, so it cannot tell that stall from one on every
table write, and it does not check how long a burst of table writes holds a lane.

## Message model with the three-bit epoch

The message model had a two-bit epoch, one sdram reset, a controller that was ready at once after
the release, and a reset that waited until the lane had seen the previous epoch. It now follows
the RTL. The epoch has `EPOCHS` values (8), the release starts initialisation, and the controller
drops requests of another epoch at the head of the request FIFO from the release on, during
initialisation too. A request of the current epoch waits at the head until initialisation is done.
A reset can begin at any time, also during initialisation and before the lane has seen the last
epoch. Buckets are a symmetric set (scalarset), as in the pipeline model.

The first run with two resets and five operations was stopped by the limit after about 11 million
states, before the change to a symmetric set. With it, the same size passed with 4,777,526 states
in 265 s, still too close to the limit, so `make model-message` now runs four operations and two
resets, and `make model-message-5ops` keeps five operations with one reset.

No epoch number comes back in fewer than eight releases, and eight resets do not fit the limit.
`make model-message-wrap` therefore narrows the epoch to one bit (`EPOCHS=2`) and runs three
resets, so that every epoch number comes back. With resets at any time that fails at once
(variant 15), because a request or completion of epoch 0 is still waiting at the second release.
The run spaces the resets instead (`SPACED=1`). A reset begins only after `WINDOW` (4) controller
cycles counted from the moment the lane saw the epoch, and the purge drops one stale request per
cycle, enough to empty the request FIFO of 4.

The first spaced run failed "unexpected fill completion" after 1,286 states.

```
Rule "execute request", i: 0 fired.
Rule "sdram reset" fired.
Rule "sdram reset release" fired.
ctrl_epoch:1
Rule "new epoch" fired.
Rule "controller cycle" fired.
Rule "controller cycle" fired.
Rule "controller cycle" fired.
Rule "controller cycle" fired.
Rule "sdram reset" fired.
Rule "sdram reset release" fired.
ctrl_epoch:0
Rule "new epoch" fired.
Rule "completion", i: 0 fired.
```

The completion of the fill executed in epoch 0 waited in the completion FIFO through both
releases, and the lane took it as current while the fill was pending again. The window now also
waits until the lane has taken every completion of the old epoch (variant 16 drops that
condition). The RTL needs no change, because the core pops the completion FIFO in every cycle.
The trace is in `tests/cases/murphi/message_completion_wrap.txt`.

Three new variants break the new rules. Variant 13 drops stale requests only after
initialisation. A reset during initialisation then keeps an old fill until its epoch comes back
(`message_no_purge_in_init.txt`). Variant 14 lets a fill that is sent again after an epoch change
leave while write-backs are pending. It reads its bucket before the lost write-back is sent again
(`message_reissued_fill_first.txt`). Variants 13, 15 and 16 run at the size of the wrap run with
two resets, variant 14 at the size of `make model-message`.

The message targets were run alone (`make model-message model-message-5ops model-message-2way
model-message-wrap model-message-breaks` on the working tree of 431843f, 6 min 49 s in total, load
average about 12 to 17 on 15 cores). All 20 checks passed. The "before" column comes from the
committed model with buckets changed to a symmetric set, run just before on the same machine.

| Model | Before (2-bit epoch, 1 reset after the lane saw the epoch) | After |
|---|---|---|
| 1 way, 4 operations, 2 resets at any time | not present | 719,038 states, 2,479,424 rules, 34 s, pass |
| 1 way, 5 operations, 1 reset | 390,234 states, 1,311,471 rules, 16 s, pass | 520,676 states, 1,779,125 rules, 26 s, pass |
| 2 ways, 4 operations, 1 reset | 322,671 states, 1,010,413 rules, 15 s, pass | 444,358 states, 1,448,875 rules, 26 s, pass |
| 1-bit epoch, 3 spaced resets | not present | 885,284 states, 3,252,707 rules, 41 s, pass |
| 1 way, 4 operations, 3 resets (separate run) | not present | 3,782,829 states, 13,845,693 rules, 214 s, pass |
| 2 ways, 4 operations, 2 resets (separate run) | not present | 3,430,795 states, 12,284,996 rules, 220 s, pass |

| Variant | Broken rule | Caught by | States |
|---|---|---|---|
| 1 | lane ignores the completion epoch | unexpected fill completion | 542 |
| 2 | controller ignores the request epoch | unexpected fill completion | 219 |
| 8 | open fills not reissued | all operations complete | 653,306 (47 s) |
| 13 | no purge during initialisation (1-bit epoch, spaced) | unexpected fill completion | 1,083 |
| 14 | a reissued fill leaves while write-backs are pending | token value | 35,428 |
| 15 | resets at any time (1-bit epoch) | unexpected fill completion | 1,141 |
| 16 | the reset window ignores the completion FIFO (1-bit epoch) | unexpected fill completion | 3,712 |

Variants 3 to 7 and 9 to 12 failed on their properties as before, after 17 to 261,341 states.

The spaced window is an assumption, not a rule of the RTL. The specification derives from the
host port timing that a request survives at most three releases in the RTL against the eight
that three bits allow, and that bound is not model-checked. The model has one lane, so a stale
request waiting behind another lane's current request is not covered. It has no intake register
and executes a write whole or not at all, so a write cut short by a reset is left to the SDRAM
smoke bench. None of the three new counterexamples is a bench scenario or top-level test yet.

This section replaces the first bullet under Decisions (a reset waits for the lane) and the
single reset named in the first bullet under What the models leave out.

## Sweep take reported from a register

The lane now reports that it took a sweep offer from a register (`sweep_ready`) one cycle after
the sweep operation passed FT, so the sweep engine clears the offer one cycle later than before.
The offer is still valid in that cycle, and the lane must not select it again. In the lane RTL
`sweep_taken` covers a sweep operation in IS, TG or FT and also the cycle of the report.

The pipeline model follows this. A sweep operation that passes FT sets `sweep_ready` and leaves
the offer valid. The next clock step clears the offer and the report, and IS does not select the
offer while the report is set. An operation in IS to FT still holds its claim on the offer as
before. The model may offer the next visit in any step after the clear, which includes the RTL's
gap of a cycle between a clear and the next offer.

No existing property noticed a second take. The sequential reference numbers lane entries, so a
sweep visit that enters twice is one more operation on its bucket, and every token, order and
ownership check still holds. A copy of the model with the broken rule and without a new check
passed with 419,139 states in 35 s. The model now fails "sweep offer taken twice" when a sweep
operation passes FT while no untaken offer waits. Variant 17 lets IS select the offer in the cycle
of the report and fails that check after about 15,000 states (15,350 and 16,034 in two runs,
because the count at an error depends on the threads). The sweep operation on bucket X misses at
FT in step 4, IS takes the offer again in step 5, and the second copy parks behind X's miss in
step 8 with no offer left. The trace is in `tests/cases/murphi/pipeline_sweep_taken_twice.txt`.

The pipeline targets were run alone on 24dcd19 (`make model-pipeline`, `model-pipeline-2way`,
`model-pipeline-breaks` and `model-pipeline-2way-sweep`, 12 min 17 s in total, load average about
10 to 13 on 15 cores). The "before" column is the model of 79258a8, run just before on the same
machine. Its figures differ from the "after" column of the section on fills from the write-back
buffer, because the model has since stopped offering the input in the step after a reject, and
that change had no entry here.

| Model | Before (offer cleared when it passes FT) | After (take reported a cycle later) |
|---|---|---|
| 1 way, 3 operations and 1 sweep | 234,942 states, 511,578 rules, 21 s, pass | 247,412 states, 544,300 rules, 19 s, pass |
| 2 ways, no sweep | 89,635 states, 151,487 rules, 6 s, pass | 89,635 states, 151,487 rules, 6 s, pass |
| 2 ways, 1 sweep | 2,844,971 states, 5,753,969 rules, 243 s, pass | 2,979,031 states, 6,092,633 rules, 281 s, pass |
| broken variants | 16, not run again | 17, each fails on its property, 385 s for all |

The two-way run with a sweep now takes 281 of its 300 s and can fail on time on a busier
machine. It stays outside `make model`, and a failure on time there is a failed check, not a pass.
The two-way run without a sweep has no sweep operation, so its figures are unchanged.

The targets above give the model one sweep offer, so an offer that follows a take at once is not
among them. A separate run of `formal/murphi/check.sh` with `SWEEPS=2` at one way covers it and
passed with 2,167,193 states and 5,406,776 rules in 239 s (load average about 13). Variant 17 at
the same size fails "sweep offer taken twice" after 15,553 states. Two offers with two ways were
not run.

Not run for this change: the message targets (the message model has no sweep port and did not
change) and the four-operation sizes. The model has no lane reset, so the reset that clears
`sweep_ready` is not checked. In the core RTL the sweep pauses once a core reset is requested, and
the drain flushes only when no offer is valid, so no take report should be pending when the lane's
reset begins. That argument is read from the RTL and has not been checked.

## Changed lane rules

The specification now gives the lane a pick register, a spacing stall only between operations
that both execute, misses that wait for a way, registered tag and data RAM writes, in-flight flags
that survive a core reset, and drops decided at FT. The models follow all but the last, and these
runs check the rules before the lane RTL is changed to them.

The pipeline model gains a stage PK ahead of IS. PK is loaded, when it is empty or IS takes it,
with a fill, a replay or a way claim picked from the registers of the cycle. A replay of an entry
is picked only while PK holds none of it and the entry has more parked operations than replays in
IS, TG and FT, and IS takes no replay while it holds one of the same entry. The spacing stall is
decided as a new operation enters IS, from the operation leaving IS and the state of that cycle,
and holds the operation in IS for the next cycle. A miss that finds no legal victim, or no
write-back slot for a valid one, opens its entry in the state waiting for a way and parks itself.
A waiting entry reserves no way. It is marked due at any step while no claim of it is in PK to
FT, and a due entry is picked after every fill and replay. The claim looks up the set in TG and
takes a legal way at FT, or does nothing. FT forms the new tag set from the view that TG saw, and
a tag write register writes it to the tag RAM a cycle later. TG's view is the set that FT writes
in the cycle of the read, else the one in the write register, else the RAM. The data RAM is
written from DW, and RD takes the code word of WR, else that of DW, else the RAM, as the operation
leaves FT. A miss or claim whose victim holds an entry now carries the victim to RD, which loads
the write-back slot, and a slot is sent only once it is loaded.

The message model gains the state waiting for a way, with a claim that takes any way that no entry
holds, and a host core reset. The reset stands for a forced drain followed by the reset itself. It
answers every operation still in the lane as dropped, clears the cache, the miss table and the
write-back buffer, and keeps the in-flight flags, the request FIFO, the controller queue and the
completion FIFO. A flag is set when a request is sent and cleared by its completion in the current
epoch, and every flag clears when the lane sees a new epoch. An entry or slot with its flag set is
not allocated. The model marks every request that is still on its way at the reset, and a marked
completion that installs a fill or frees a slot fails "unexpected fill completion" or "unexpected
write completion". After the reset the model no longer checks token values or "current copy",
because a forced drain loses the cached entries by design. Order and ownership are still checked.

Two new invariants hold in every state of the pipeline model. A bucket that waits for a way is not
in the cache and has no operation that executes in RD to DW ("waiting entry holds no way"), and a
claim at FT must find its entry still waiting ("claim for an entry that has a way"). "All
operations complete" now also needs every waiting entry to have got a way and the tag write
register to be empty. In the message model "all operations complete" also needs every in-flight
flag to be clear.

### A sweep operation ahead of PK after a reject

The first run of the one-way pipeline model with a sweep failed "all operations complete" after
1,447,037 states (246 s). A reject empties PK, IS, TG and FT, and no input operation is taken in
the next cycle. The sweep port is not held, so IS takes the sweep operation again in that cycle
while PK picks the fill or replay that would free an entry or park slot. That operation enters IS
a cycle behind the sweep operation, which is rejected again at FT and squashes it in TG. No entry
is ever freed and the lane stops. Before PK, IS picked the fill or replay itself in the cycle after
a reject, ahead of the sweep.

The model now takes no new operation from either port in the cycle after a reject, so PK is loaded
first. Variant 24 restores the rule as written and fails after 66,845 states with two input
operations and one sweep offer. The trace is in `tests/cases/murphi/pipeline_sweep_after_reject.txt`.

| Variant | Result |
|---|---|
| sweep taken in the cycle after a reject (the rule as written) | fails "all operations complete" |
| no new operation from either port in that cycle | passes |

### Runs

`make model` was run on 9175aa4 from 19:17 UTC, at a load average of about 14 to 19 on 15 cores.
Every model target passed, and so did every message variant. It was stopped during the pipeline
variants, because the list in `mk/model.mk` gave variants 15 and 24 the wrong size and variant 5
failed first on another property (see below). The models did not change after 9175aa4. The
message variants were run again with `make model-message-breaks` on c725a8b (all 18 failed on
their properties), the pipeline
variants with `make model-pipeline-breaks` on 1ae4276 (all 23 failed on their properties, in
about 12 min), and `make model-pipeline-2way`,
`model-pipeline-sweep` and `model-pipeline-2way-sweep` on a47e6b8. The "before" figures are those of the sections above. In
the message model a miss can wait only with one way, because with two ways its two entries
reserve at most both of them, so the two-way run is unchanged.

| Target | Size | Before | After |
|---|---|---|---|
| `model-message` | 1 way, 4 operations, 2 sdram resets | 719,038 states, 34 s | 1,624,535 states, 5,735,433 rules, 110 s, pass |
| `model-message-5ops` | 1 way, 5 operations, 1 sdram reset | 520,676 states, 26 s | 1,385,344 states, 4,906,238 rules, 88 s, pass |
| `model-message-2way` | 2 ways, 4 operations, 1 sdram reset | 444,358 states, 26 s | 444,358 states, 1,448,875 rules, 26 s, pass |
| `model-message-wrap` | 1-bit epoch, 3 spaced sdram resets | 885,284 states, 41 s | 2,008,745 states, 7,545,446 rules, 119 s, pass |
| `model-message-core` | 1 way, 4 operations, 1 sdram reset, 1 core reset | not present | 654,634 states, 2,176,205 rules, 42 s, pass |
| `model-pipeline` | 1 way, 3 operations, no sweep | not present | 41,802 states, 71,896 rules, 4 s, pass |
| `model-pipeline-4op` | 1 way, 4 operations, no sweep | not present | 694,614 states, 1,415,686 rules, 86 s, pass |
| `model-pipeline-4bucket` | 4 buckets, 1 way, 4 operations, no sweep | not present | 784,396 states, 1,666,656 rules, 127 s, pass |
| `model-pipeline-2way` | 2 ways, 3 entries, 3 park slots, 3 operations, no sweep | 89,635 states, 6 s (2 entries, 2 park slots) | 199,957 states, 322,507 rules, 21 s, pass |
| `model-pipeline-sweep` | 1 way, 3 operations, 1 sweep | 247,412 states, 19 s (then `model-pipeline`) | 1,446,952 states, 2,943,934 rules, 167 s, pass |
| `model-pipeline-2way-sweep` | 2 ways, 3 entries, 3 park slots, 3 operations, 1 sweep | 2,979,031 states, 281 s (2 entries, 2 park slots) | stopped by the limit after about 7.8 million states |
| separate run | 2 ways, 2 entries, 2 park slots, 3 operations, no sweep | 89,635 states, 6 s | 151,497 states, 247,165 rules, 16 s, pass (`make model` on 9175aa4) |
| separate run | 4 buckets, 2 ways, 2 entries, 4 operations | not present | stopped by the limit after about 3.3 million states |
| separate run | 4 buckets, 2 ways, 3 entries, 3 park slots, 4 operations | not present | stopped by the limit after about 4.1 million states |

A temporary invariant that no entry waits for a way failed at once in `model-pipeline`,
`model-pipeline-2way` and `model-message`, and one that no claim takes a way failed in
`model-pipeline`, so these runs reach the new state and the claims.

The one-way pipeline run with a sweep was the size of `make model-pipeline` before. With PK, DW,
the tag write register and the claims it grew from 247,412 to about 1.45 million states, and the
liveness check takes most of its time, so it moved out of `make model`. `make model-pipeline` now
runs three operations without a sweep, and `model-pipeline-4op` and `model-pipeline-4bucket` add
a fourth operation, on three or four buckets. Four buckets on one way let two buckets wait for a
way while a third holds it.

### Broken variants for the new rules

| Variant | Broken rule | Caught by | States |
|---|---|---|---|
| pipeline 18 | no spacing stall behind a replay that may be the last of its chain | token value | 16,622 |
| pipeline 19 | a replay picked while PK holds one of its entry | replay without its miss-table entry | 10,213 |
| pipeline 20 | a claim ignores the pins | waiting entry holds no way | 14,445 |
| pipeline 21 | claims only while the sweep port and the input FIFO are empty (4 operations) | all operations complete | 592,786 (90 s) |
| pipeline 22 | TG's view without the write in the tag write register | current copy | 28,396 |
| pipeline 23 | RD without DW's code word | previous timestamp | 16,886 |
| pipeline 24 | a sweep operation taken in the cycle after a reject (2 operations, 1 sweep) | all operations complete | 66,845 (8 s) |
| message 17 | no in-flight flags (1 core reset, no sdram reset) | unexpected fill completion | 1,174 |
| message 18 | a claim may take a reserved way | single owner | 39 |

Pipeline variant 9 (the operations in IS and TG pin the victim way) no longer fails. Its
counterexample was a sweep miss and a descriptor rejected and reissued in the same order forever,
because each found the victim pinned by the other. A miss without a legal victim now waits for a
way instead of being rejected, so that loop cannot form. A copy of the model with the variant
passed with two operations and one sweep offer (66,940 states) and at the size of `make
model-pipeline` (41,758 states). The variant was removed, and its number is not reused.

In variant 20 a claim takes the way of a bucket whose last replay is still in RD. The next
operation on that bucket then misses and waits for a way while the replay executes, which the new
invariant catches before the replay reaches WR. In variant 19 two replays of one entry are in
flight for the last parked operation, and the second reaches FT after the first has freed the
entry. Message variant 17 is the known deviation of a forced drain: a fill executed before the
core reset completes after a new miss has taken the same entry number and sent its own fill, and
installs the old bucket's entry as the new one.

With two threads the checker may report either property when a variant breaks two. Pipeline
variant 5 failed on "current copy" in one run and on "operation without its bucket" in another,
and message variant 11 on "one write-back copy per bucket" once and on "token value" in another. `formal/murphi/check.sh` now searches a broken variant on one thread unless it
expects the liveness result, so the same trace is found every time, and `mk/model.mk` names the
property found then. Variants 12, 15 and 17 need a sweep offer, variant 21 a fourth operation, and
variant 24 fits the limit with two input operations and a sweep offer. With three it was stopped by
the limit, because the liveness check of a broken model visits every state.

Two new checks have no variant of their own and were seen to fail on copies of the models. A
pipeline model that marks an entry due while its claim is in flight fails "claim for an entry that
has a way", and a message model that reuses a write-back slot whose flag is set fails "unexpected
write completion" at the size of `make model-message-core`.

Variant 18 is the stall dropped for a new operation behind a replay that may be the last of its
chain. The text's other predictions, a new operation that does not wait behind a replay that leaves
operations parked, behind a fill or claim, or behind a new operation that found an entry, passed in
every run. So did the waiting state, the claims and both registered RAM writes.

### Not checked

The pipeline model has no in-flight flags, no core reset and no forced drain, so the drop decided
at FT is not model-checked. The message model's core reset is one step, which covers no operation
that passes FT while the lane drops. The due mark of a waiting entry may come at any step instead
of once in 16 cycles, and "all operations complete" asks only that some path completes, so a claim
that always misses its due cycle would not be found. Victim choice stays free among the legal ways,
so the LRU order of claims and sweep claims is not checked. The statistics are in neither model.

## Revised lane rules

The lane text was revised after the runs of section Changed lane rules. Both models now follow
the revised rules cycle by cycle, and these runs check them before the lane RTL is compared with
them.

### What the models now do

Replays of one entry enter IS at least three cycles apart. PK picks a replay only while neither PK
nor IS holds one of the same entry and the entry has more parked operations than replays in TG and
FT. IS still refuses a replay from PK while it holds one of the same entry. The new invariant
"replays three cycles apart" allows at most one replay of an entry in IS to FT.

A reject at FT in cycle c takes effect in cycle c+1, the squash cycle. In cycle c the stages move
on as usual, IS takes its next operation and PK is loaded, and the rejected operation goes
nowhere. In the squash cycle IS takes nothing, FT decides nothing, PK is not loaded, PK to FT are
emptied, and every fill marked issued is made ready again, the one picked at the end of cycle c
included. In cycle c+2 PK is loaded and IS takes no new operation. The model now keeps the issued
mark as a fill state of its own, and the invariant "issued fill in flight" requires an issued fill
to be in PK to FT.

The spacing stall of a new operation behind a new operation on its bucket uses the miss-table
search of the cycle in which the later operation enters IS, with FT's free of that cycle. The
model already did this. Variant 25 now keeps the search of the first cycle of the operation ahead
in IS instead.

A new miss also waits for a way while another entry of its set waits. A claim that fails because
no way is legal while some way of the set holds no entry holds the set. The buckets of the model
share one set, so no operation is taken from the sweep port or the input FIFO while the set is
held. The held entry may be marked due again only `HOLD_DELAY` cycles after the failure, and the
hold ends when its claim passes FT. The RTL waits 10 cycles. The model merges EC, PF and M1 to M3
into EX, so the same distance from the failure to the last pin at WR is 6 cycles.

The model can let table reads of cached buckets arrive beside the operations (`RIVALS`). They hit
and pin their way, change nothing, and must find the count that the operations before them left.
A claim that fails only because of pins is counted for its entry, and the count restarts whenever
a way is taken on the set. A third such failure fails "claim starved" (`CLAIM_FAILS` is 2). A claim
is picked only for the entry that began to wait first on its set, and a claim of any other entry
that takes a way fails "waiting entry overtaken" (see below).

In the message model a request or completion that was on its way at the core reset may be lost at
any later time, as one in the lane's request register or in the core side of the channel is. A
flag expiry step clears every in-flight flag once no request or completion of before the reset is
left in the channel. The expiry can also clear the flag of a request sent after the reset, so a
completion that finds its flag clear is accepted after the expiry when its entry or slot waits for
it. A new miss waits for a way while another entry waits, as in the pipeline model.

### A later miss takes the freed way first

With claims picked by the lowest entry number, as the revised text has them, the pipeline model
fails "waiting entry overtaken" after 22,830 states (variant 31, three descriptors, one way).
Bucket X holds the only way. Y misses, finds the way reserved and waits in entry 1. X's last replay
frees entry 0, and Z misses on the set. Z waits behind Y as the text requires, but in entry 0. Both
entries are then due, and the claim of entry 0 takes the way. Y then waits for Z's fill and chain
as well as X's, and a stream of misses on the set that reuse low entry numbers can hold it longer.
The text says that a waiting entry cannot be overtaken by a later miss. The trace is in
`tests/cases/murphi/pipeline_claim_overtaken.txt`.

The model now picks a claim only for the entry that began to wait first on its set. Each waiting
entry counts the entries of its set that were already waiting when it began, and the count drops
when one of them takes a way.

| Variant | Result |
|---|---|
| claims picked by lowest due entry number (the text as written) | fails "waiting entry overtaken" |
| a claim only for the entry that has waited longest on its set | passes |

### Runs

The message targets were run on 7f03e7e (`make -j3 model-message model-message-5ops
model-message-2way model-message-wrap model-message-core model-message-breaks`). The message model
did not change after that commit. The pipeline targets were run on eb89e12 (`make -j2
model-pipeline model-pipeline-4op model-pipeline-4bucket model-pipeline-2way model-pipeline-rivals
model-pipeline-breaks`), and `make model-pipeline-sweep model-pipeline-rivals2` followed. Variant 1
failed there on the model's own bookkeeping and was run again on 19f4804 (see below). The machine
ran at a load average of about 15 on 15 cores throughout. The "before" figures are those of
section Changed lane rules.

| Target | Size | Before | After |
|---|---|---|---|
| `model-message` | 1 way, 4 operations, 2 sdram resets | 1,624,535 states, 110 s | 1,624,871 states, 5,736,819 rules, 85 s, pass |
| `model-message-5ops` | 1 way, 5 operations, 1 sdram reset | 1,385,344 states, 88 s | 1,386,628 states, 4,911,520 rules, 77 s, pass |
| `model-message-2way` | 2 ways, 4 operations, 1 sdram reset | 444,358 states, 26 s | 444,358 states, 1,448,875 rules, 26 s, pass |
| `model-message-wrap` | 1-bit epoch, 3 spaced sdram resets | 2,008,745 states, 119 s | 2,009,539 states, 7,548,746 rules, 105 s, pass |
| `model-message-core` | 1 way, 4 operations, 1 sdram reset, 1 core reset | 654,634 states, 42 s | 1,581,827 states, 6,196,972 rules, 73 s, pass |
| `model-pipeline` | 1 way, 3 operations | 41,802 states, 4 s | 45,641 states, 77,540 rules, 3 s, pass |
| `model-pipeline-4op` | 1 way, 4 operations | 694,614 states, 86 s | 790,670 states, 1,595,550 rules, 86 s, pass |
| `model-pipeline-4bucket` | 4 buckets, 1 way, 4 operations | 784,396 states, 127 s | 891,310 states, 1,876,243 rules, 125 s, pass |
| `model-pipeline-2way` | 2 ways, 3 entries, 3 park slots, 3 operations | 199,957 states, 21 s | 206,345 states, 330,331 rules, 18 s, pass |
| `model-pipeline-rivals` | 1 way, 3 operations, 1 table read of a cached bucket | not present | 295,554 states, 566,657 rules, 26 s, pass |
| `model-pipeline-rivals2` (outside `make model`) | as above with 2 table reads | not present | 1,414,315 states, 2,983,661 rules, 153 s, pass |
| `model-pipeline-sweep` (outside `make model`) | 1 way, 3 operations, 1 sweep | 1,446,952 states, 167 s | 1,649,999 states, 3,321,242 rules, 176 s, pass |

The message targets took about 7 min and the pipeline targets about 13 min, their variants
included. Every message variant and every pipeline variant but variant 1 failed on its property.

The bound of two failed claims is tight. With `CLAIM_FAILS` set to 1, `model-pipeline-rivals`
fails "claim starved" after 9,191 states (19f4804). A descriptor that waits in IS behind a table
write replaying on another bucket leaves IS after the hold has begun, hits and pins the way once
more, which is the case that the text names. The bound also held with `HOLD_DELAY` set to 3, 2 and
0 at one table read (298,862, 301,778 and 308,518 states) and with 0 at two table reads
(1,495,397 states, 147 s), so the model does not show that the delay after a failed claim is
needed.

### Broken variants for the revised rules

| Variant | Broken rule | Caught by | States |
|---|---|---|---|
| pipeline 25 | the stall predicted from the search of the first IS cycle of the operation ahead | token value | 24,742 |
| pipeline 26 | the fill picked into PK at the end of the reject cycle stays issued | issued fill in flight | 4,201 |
| pipeline 27 | IS takes the fill from PK in the squash cycle | duplicate fill install | 10,252 |
| pipeline 28 | an input operation taken in the cycle after the squash | all operations complete | 45,525 (6 s) |
| pipeline 29 | a replay picked while IS holds one of its entry (two cycles apart) | replays three cycles apart | 9,541 |
| pipeline 30 | no hold of the set after a failed claim (1 table read) | claim starved | 112,074 |
| pipeline 31 | claims picked by the lowest due entry number | waiting entry overtaken | 22,830 |
| message 19 | the in-flight flags never expire (1 core reset, no sdram reset) | all operations complete | 44,571 (2 s) |
| message 20 | the flags expire while requests of before the reset are still in the channel | unexpected fill completion | 3,457 |

Variants 25 and 26 are the two readings of the review's cases. In variant 25 the new operation
ahead waits in IS by its own spacing stall while the last replay passes FT, and the operation
behind it is not stalled, so both hit one stage apart. Variant 26 is the reading in which the
squash does not return the fill picked at the reject, and variant 27 the one in which IS takes
that fill while the squash returns it. The traces are in `tests/cases/murphi/pipeline_stale_search.txt`,
`pipeline_fill_kept_issued.txt`, `pipeline_fill_taken_in_squash.txt`, `pipeline_claim_starved.txt`
and `message_flag_leak.txt`. Variant 25 was found with the operation ahead held by its own
spacing stall. The case with a table-write stall was not searched for separately.

Variant 24 now takes the sweep operation in the cycle after the squash, in which PK is loaded
again, and still fails "all operations complete" (73,202 states, 7 s). Three older variants now
fail first on a new invariant. Variant 19 (a replay picked while PK holds one of its entry) fails
"replays three cycles apart", because two replays of the entry are then in IS to FT. Variant 11
reached a replay in IS whose entry it had freed and read the entry's count undefined. The
invariant "replay without its miss-table entry" now checks every replay in PK to FT, so the
variant fails on its named property again. Variant 1 (a miss waits at FT) dropped a fill picked
into PK while it held FT, with the fill marked issued, and failed "issued fill in flight". The
model now undoes such a pick. The variant then fails "replays three cycles apart", because the
held TG keeps a replay while the next one is picked (10,890 states on 19f4804). It no longer
reaches the liveness failure that it was written for.

### Not checked

The pipeline model still has no in-flight flags, core reset or forced drain, so the drop decided
at FT and its level condition are not model-checked. The message model's forced drain is one
step. The table reads that stand for rivals arrive only while their bucket is cached without an
entry, and at most two of them were run, so a longer stream of hits is covered by the count of
failed claims and not by the run. The hold filters both ports for every bucket, because the model
has one set, so a hold that lets operations of other sets pass is not distinguished. A claim that
fails for want of a write-back slot neither holds the set nor counts. The message model's claims
keep no order among waiting entries. The replay rate of one in three cycles is checked as a
spacing invariant, not as a rate on the result link.

## Replays behind failing claims

The lane RTL picks a claim ahead of every replay, the first replay after a fill ahead of the other
replays, and leaves PK empty for a cycle after IS takes a replay or a claim from it. A claim that a
reject squashes is due again at once. The pipeline model did none of this: it picked replays
first, loaded PK in the cycle in which IS took from it, and let a squashed claim wait for its next
mark. It now follows the RTL in all four points. With one set in the model, the due marks that may
fire at any step also stand for the claims of waiting entries on other sets.

"All operations complete" is rumur's liveness property, which asks that every state can still
reach the finished state. It cannot catch claims that keep the replays out of FT, because the due
marks are a free rule, and from every state the checker can choose a path on which no mark fires
and the replays pass. A copy of the model with the lane's rule and without the new check passed
with 58,647 states. The model therefore counts, as a bounded progress check, the claims that pass
FT after the last replay while an installed entry has parked operations, and fails "replay
starved" when the count would pass `REPLAY_WAIT` (1).

With the lane's rule (variant 32) the model at the size of `make model-pipeline` fails after
28,749 states:

```
X misses and takes the only way (entry 0), Y misses and waits for a way (entry 1)
X's fill returns and is installed; a second operation on X arrives
Y's claim passes FT and fails (count 1), X's first replay is picked behind it
the operation on X finds both park slots taken and is rejected, the squash removes X's replay
Y is marked due, PK picks Y's claim ahead of X's replay, and it passes FT again: replay starved
```

Each reject leaves room for only the first pick of PK to reach FT before the retried operation is
rejected again, and with claims ahead of every replay a failing claim takes that place every time.
The fix gives the replays the turn: once a claim has passed FT, a replay that can be picked goes
ahead of the claims until a replay has passed FT. Claims and replays then take the first place in
alternate rounds, and in the case above the replays free their slots and entries and the rejects
end.

The targets were run on the working tree that was committed as 99b5d1a (`make -j2 model-pipeline
model-pipeline-4op model-pipeline-4bucket model-pipeline-2way model-pipeline-rivals`, `make
model-pipeline-breaks`, then `make model-pipeline-rivals2 model-pipeline-sweep`), at a load average
of about 10 to 17 on 15 cores. The "before" column is the committed model of 096cebe, run just
before on the same machine. The message model did not change and was not run.

| Target | Before (replays ahead of claims) | After (the lane's order with the replays' turn) |
|---|---|---|
| `model-pipeline` | 45,641 states, 77,540 rules, 3 s, pass | 60,091 states, 103,588 rules, 4 s, pass |
| `model-pipeline-4op` | 790,670 states, 1,595,550 rules, 68 s, pass | 1,042,790 states, 2,145,866 rules, 117 s, pass |
| `model-pipeline-4bucket` | 891,310 states, 1,876,243 rules, 121 s, pass | 1,178,706 states, 2,524,547 rules, 171 s, pass |
| `model-pipeline-2way` | 206,345 states, 330,331 rules, 16 s, pass | 220,328 states, 363,052 rules, 19 s, pass |
| `model-pipeline-rivals` | 295,554 states, 566,657 rules, 21 s, pass | 347,259 states, 676,628 rules, 32 s, pass |
| `model-pipeline-rivals2` (outside `make model`) | 1,414,315 states, 153 s (section Revised lane rules) | 1,526,926 states, 3,252,035 rules, 149 s, pass |
| `model-pipeline-sweep` (outside `make model`) | 1,649,999 states, 176 s (section Revised lane rules) | 2,155,382 states, 4,428,913 rules, 224 s, pass |
| pipeline variants | 30 (not run again) | 31 (numbers 1 to 32, 9 not used), each fails on its property |

`model-pipeline-4bucket` now takes 171 of its 300 s and `model-pipeline-sweep` 224 s, so both
can fail on time on a busier machine. Two variants changed. Variant 19 picked a replay while PK
held one of its entry, which cannot happen once PK is loaded only when empty or after a fill, so it
now loads PK in the cycle in which IS takes a replay from it. It fails "replays three cycles apart"
(9,317 states). Variant 20 (a claim ignores the pins) now reaches "current copy" before "waiting
entry holds no way" on one thread (25,137 states), and `mk/model.mk` names that property.

### The lane RTL after the change

The lane keeps one flag, set when a claim passes FT and cleared when a replay passes, and PK skips
the claims while the flag is set and a replay can be picked (0258161). The lane development bench
scenario replay_starve (194f89d) recreates the case with three crowded sets, a full miss table and
a request port that refuses for 2,000 to 4,000 cycles at a time. After a fill has returned, results
must keep coming within 450 cycles while any operation that was open on its bucket is open.

| Run | Lane of 096cebe | Lane of 0258161 |
|---|---|---|
| replay_starve, seeds 1 to 4, longest time without a result | 6,096, 8,463, 6,559 and 11,377 cycles, fail | 100, 139, 114 and 121 cycles, pass |
| `make lane-ctl-synth`, packed TRELLIS_COMB | 8,039 | 8,057 |
| `make lane-ctl-synth`, LUT4 and TRELLIS_FF | 6,081 and 6,175 | 6,099 and 6,176 |
| `make lane-ctl-ooc`, seeds 1 and 2 | 106.18 and 108.35 MHz (61a1607) | 106.10 and 109.18 MHz |

On the old rule the lane bench did not stop for good, because prof_hold and the random result port
shift the rounds against the 16-cycle due marks, but results came at a crawl. All 27 scenarios of
`make lane-ctl-test` passed on four seeds with the change. They were run three at a time from the
target's bench binary, and replay_starve again after a change to its report. `make lane-ctl-synth`
fails its own limits of 6,000 cells and 5,000 LUT4 before and after, as recorded in the
specification's Known deviations, and `make lane-ctl-ooc` fails its 120 MHz target on both seeds
before and after. Seeds 3 and 4 were not placed and routed.

### Claims between two replays

The text first said that at most one claim passes FT between two replays and that a claim waits
for at most one replay. Both hold in the model, which has one set and marks an entry due only
while no claim of it is in PK to FT, so it never holds two claims in PK to FT. They do not hold in
the lane. The turn flag is a register set as a claim passes FT, so the pick sees it a cycle later.
A claim reaches FT at least four cycles after its pick and picks are at least two cycles apart,
because PK stays empty for a cycle after IS takes a claim. With entries of three sets due at one
mark, the claims picked at k, k+2 and k+4 all pass FT before the pick at k+6 sees the turn. A
stall in IS holds the next claim in PK, so it delays the later picks as much as the first claim's
FT, and the count stays at three. A claim picked in the turn because no replay can be picked is
behind a replay in IS to FT. The same timing lets three replays pass FT ahead of a due claim.

The lane now checks the bound with a simulation assertion (1e884d5), which counts the claims that
pass FT since the last replay while an installed entry has parked operations and fails on the
fourth. The bench was built by the target's rule and its 27 scenarios were run on seeds 1 to 4,
eight at a time, with the arguments of `make lane-ctl-test`.

| Lane | Runs | Result |
|---|---|---|
| 1e884d5 | 27 scenarios, seeds 1 to 4 | 108 pass |
| copy allowing two claims | 27 scenarios, seed 1 | 11 fail (random, sweep_write, refill_pending, refill_reset, flush, flush_reset, flush_drop, drop_busy, drop_late_fill, drop_no_entry, replay_starve) |
| copy without the turn, three claims allowed | replay_starve, seeds 1 and 2 | both fail |

```
[0] %Error: meter_lane.sv:2289: Assertion failed in TOP.meter_lane: claim 3 passes FT since the last replay while an installed entry has parked operations
[0] %Error: meter_lane.sv:2289: Assertion failed in TOP.meter_lane: claim 4 passes FT since the last replay while an installed entry has parked operations
```

The first line is the copy allowing two (scenario random), the second the copy without the turn.

On f5c161f, which adds the reset release test's new probes, `make lane-ctl-lint` was clean, `make
lane-ctl-test` passed all 108 runs in 1 min 42 s, and after `make tb-build TB_JOBS=4` the
top-level tests claim_beside_rival_hits, wait_for_way_keeps_intake, replay_chain_spacing,
set_thrash_parked and hot_bucket_miss passed without the assertion firing. The rest of the
top-level list was not run.

A due mark can land while an entry's claim is in IS to FT, so a second claim of the entry can
follow the first. FT registers, as a claim leaves TG, whether its entry still waits for a way,
cleared when a claim of the same entry takes a way in FT in that cycle, and a claim takes a way
only with that flag. A copy that printed each claim reaching FT without the flag, run like the
table above, showed 2,498 such claims in 23 of the 27 scenarios, and all 108 runs passed. A copy
with the flag forced on failed 70 of the 108 runs, first on "registered reserved ways differ from
direct" in 19 of them, and also on a second write-back copy of a bucket, on a way that no longer
holds the bucket of the operation in WR, on the counts of waiting entries and on no progress.

The turn does not make a chain shrink while new operations are rejected. With the park list full
and a bucket at 20 M/s on a chain, each 8-cycle round replays one operation, parks the next hot
operation in the freed slot and rejects the one after, which squashes the second replay. That
gives about 11 M/s for the bucket while its input FIFO stays full. This is arithmetic from the
pick timing, and no run reproduced it.

### Not checked

The model has one set, so waiting entries on several sets are covered only through due marks at
any step, and the model never holds the claims of several sets in PK to FT together. The bound of
three claims between two replays is checked only by the lane assertion and the lane bench. The
RTL's 16-cycle due counter is not modelled. The message model has no claims order and did not
change.

## Flag expiry of free entries only

A top-level run with traffic across a core reset stopped 2^15 core cycles after the reset, at the
lanes' flag expiry, on the lane's check "completion of fill N, which is not in flight". The lane
cleared every in-flight flag at the expiry, also those of fills sent after the reset. The message
model had the same rule and hid the fault, because it excused every completion after the expiry
from finding its flag (section Revised lane rules). Commit 2da0c45 changes the lane and the model
together: the expiry clears only the flags of free entries and slots, and the excuse is gone. The
core reset frees every entry and slot and a flagged one is never allocated, so a busy entry's flag
belongs to a request sent after the reset.

Variant 21 keeps the old expiry and fails at once. Every message target and variant was run on
2da0c45 with `make model-message model-message-5ops model-message-2way model-message-wrap
model-message-core model-message-breaks` (9 min 25 s, beside other jobs), and the new
`make model-message-core2`, with two core resets, afterwards.

| Target | Before (section Revised lane rules) | 2da0c45 |
|---|---|---|
| `model-message` | 1,624,871 states, 85 s, pass | 1,624,871 states, 5,736,819 rules, 64 s, pass |
| `model-message-5ops` | 1,386,628 states, 77 s, pass | 1,386,628 states, 4,911,520 rules, 70 s, pass |
| `model-message-2way` | 444,358 states, 26 s, pass | 444,358 states, 1,448,875 rules, 18 s, pass |
| `model-message-wrap` | 2,009,539 states, 105 s, pass | 2,009,539 states, 7,548,746 rules, 77 s, pass |
| `model-message-core` | 1,581,827 states, 73 s, pass | 1,140,500 states, 4,865,173 rules, 48 s, pass |
| `model-message-core2`, two core resets, one sdram reset | not present | 2,243,904 states, 10,644,113 rules, 92 s, pass |
| message variants 1 to 20 | each fails on its property | each fails on its property |
| message variant 21, the expiry clears every flag | not present | fails on "unexpected fill completion" after 769 states |

The core run reaches fewer states, probably because the variable that recorded the expiry is
gone; this was not examined further. The model's expiry still comes only once no request
of before the reset is left in the channel, so it never meets a request held there by an sdram
reset past the expiry. The specification states that case (section Requests in flight): the
channel discards the request at its release, because the epoch advances. The pipeline model has no
flags and was not run.

## Decisions

The models need these rules, which the plan leaves open:

- An sdram reset begins only after the lane has seen the previous epoch, so the 2-bit epoch never
  wraps onto a live one. The synchroniser takes a few cycles and a reset far longer.
- A fill is sent only while no write-back slot of its lane is pending, and marked requests get
  no priority over new ones. An earlier version took a fill from the newest of two write-back
  copies of its bucket instead.
- Source queues are popped when the operation passes FT, so a rejected operation is not lost.
- The timestamp and the lane-entry trace record are taken when a new operation passes FT. A
  retried operation gets a new one, so a sweep that overtakes it stays in timestamp order.
- A replay frees its miss-table entry only when the park chain is empty and the operation in IS
  is not a replay of the same entry.
- Every evicted entry is written back, because the miss that installed it executed at least one
  operation.
- A table write holds IS only while it is in FT to DC. A write that parks or misses leaves the
  stall when it leaves FT, or it holds its own fill in IS for good (pipeline variant 16).
- A reject at FT in cycle c squashes PK to FT in cycle c+1. At the end of cycle c the stages move
  on as usual and PK is loaded, and in the squash cycle FT decides nothing. No new operation is
  taken from the sweep port or the input FIFO in the cycle after the squash, so PK is loaded first
  and its fill or replay goes ahead of the retried operation.
- PK is loaded whenever it is empty or IS takes a fill from it, also while IS stalls, and it keeps
  what it holds until IS takes it or a squash empties it. After IS takes a replay or a claim, PK
  stays empty for a cycle, so IS never holds a replay of the entry whose replay is in PK.
- PK picks a fill first, then a claim, then a replay, the first replay after a fill ahead of the
  others. After a claim has passed FT, a replay that can be picked goes ahead of the claims until
  a replay has passed FT (section Replays behind failing claims).
- The spacing stall holds an operation in IS for exactly one cycle, also when another stall holds
  IS in that cycle. An entry found by the operation ahead counts when it exists at the start of
  the cycle and after FT's update in it.
- A waiting entry is marked due at any step while no claim of it is in PK to FT, and a squashed
  claim is due again at once. The entry that holds the set is marked due no earlier than 6
  cycles after its failed claim, the RTL's 10 less the four stages merged into EX.
- Only a claim that fails because no way is legal while some way of the set holds no entry holds
  the set and counts towards "claim starved". A claim of another entry that fails while the set is
  held leaves the hold with the first entry. The hold ends when the held entry's claim passes FT,
  whether it takes a way or not.
- A claim is picked only for the entry that began to wait first on its set. The text picks the
  lowest due entry, which lets a later miss take the way first (pipeline variant 31).
- Table reads that stand for rivals arrive only while their bucket is cached without an entry,
  and they change nothing.
- A miss or claim whose victim holds an entry carries it to RD, which loads the write-back slot,
  and the slot is sent only once it is loaded.
- The message model's forced drain and core reset are one step. The core reset does not change
  the epoch that the lane sees, and the in-flight flags clear when the lane sees a new one.
- A request or completion that was on its way at the core reset may be lost at any later time.
  The flags of free entries and slots expire in one step, which may come only once no request or
  completion of before the reset is left in the channel (section Flag expiry of free entries
  only).

## Checks seen to fail

Each property was shown to fail on a deliberately broken rule. `make model` compiles every
variant with its `BREAK` number and passes only if the run fails on the named property. The
message variants were renumbered in the third run. Former variants 4 (older of two copies) and 6
(new requests during reissue) tested rules that no longer exist. Pipeline variant 13 was given a
new rule when the pinned write-back slot was removed.

| Model | Broken rule | Caught by |
|---|---|---|
| message 1 | lane ignores the completion epoch | unexpected fill completion |
| message 2 | controller ignores the request epoch | unexpected fill completion |
| message 3 | new arrivals hit once the fill is installed | per-bucket order |
| message 4 | fill sent while a write-back is pending | token value |
| message 5 | controller reorders one address | token value |
| message 6 | a read passes a queued write to the same address | token value |
| message 7 | victim may be a reserved way | single owner |
| message 8 | open fills not reissued | all operations complete |
| message 9 | marked requests of either kind ahead of new ones (two ways) | all operations complete |
| message 10 | lane takes completions out of order | one write-back copy per bucket |
| message 11 | staged fill kept across a new epoch | token value |
| message 12 | write-back slot freed when its write is sent | current copy |
| pipeline 1 | miss waits at FT | replays three cycles apart (all operations complete before the revised rules) |
| pipeline 2 | only the DC to AD bypass | token value |
| pipeline 3 | new arrivals hit once the fill is installed | per-bucket order |
| pipeline 4 | no loop spacing stall | token value |
| pipeline 5 | victim may have an operation in flight | waiting entry holds no way (current copy before the changed lane rules) |
| pipeline 6 | previous timestamp always from the RAM | previous timestamp |
| pipeline 7 | victim may be a reserved way | single owner |
| pipeline 8 | a second fill completion is accepted | duplicate fill install |
| pipeline 9 | the operations in IS and TG pin the victim way | removed, no longer fails (section Changed lane rules) |
| pipeline 10 | no table-write stall, and the profile is not taken from an in-flight write | profile version |
| pipeline 11 | replay frees its entry while the next replay is in IS | replay without its miss-table entry |
| pipeline 12 | given-back operations return to the head one at a time | input order |
| pipeline 13 | fill sent while a write-back is pending | previous timestamp |
| pipeline 14 | TG looks up without the same-cycle FT update | single owner |
| pipeline 15 | a fill returns before the write completion of its bucket | one write-back copy per bucket |
| pipeline 16 | a table write holds IS from issue until it executes | all operations complete |
| pipeline 17 | the take report is not counted as a take | sweep offer taken twice |
| pipeline 18 | no spacing stall behind a replay that may be the last of its chain | token value |
| pipeline 19 | PK loaded in the cycle in which IS takes a replay from it (a replay picked while PK holds one of its entry before the pick order of the lane) | replays three cycles apart (replay without its miss-table entry before the revised rules) |
| pipeline 20 | a claim ignores the pins | current copy (waiting entry holds no way before the pick order of the lane) |
| pipeline 21 | claims only while the sweep port and the input FIFO are empty | all operations complete |
| pipeline 22 | TG's view without the write in the tag write register | current copy |
| pipeline 23 | RD without DW's code word | previous timestamp |
| pipeline 24 | a sweep operation taken in the cycle after the squash | all operations complete |
| pipeline 25 | the stall predicted from the search of the first IS cycle of the operation ahead | token value |
| pipeline 26 | the fill picked at the end of the reject cycle stays issued | issued fill in flight |
| pipeline 27 | IS takes the fill from PK in the squash cycle | duplicate fill install |
| pipeline 28 | an input operation taken in the cycle after the squash | all operations complete |
| pipeline 29 | a replay picked while IS holds one of its entry | replays three cycles apart |
| pipeline 30 | no hold of the set after a failed claim | claim starved |
| pipeline 31 | claims picked by the lowest due entry number | waiting entry overtaken |
| pipeline 32 | claims ahead of every replay, without the replays' turn | replay starved |
| message 17 | no in-flight flags | unexpected fill completion |
| message 18 | a claim may take a reserved way | single owner |
| message 19 | the in-flight flags never expire | all operations complete |
| message 20 | the flags expire while requests of before the reset are in the channel | unexpected fill completion |
| message 21 | the expiry clears the flags of busy entries and slots too | unexpected fill completion |

The script was also seen to fail on a wrong expected message, on a run stopped by a signal (no
state count), on the time limit, and with rumur missing from the path.

## What the models leave out

- The message model has one lane, one set and one sdram reset. The four lanes of a channel use
  different addresses, so they interact only through FIFO space, which is not checked. Two
  resets were not run, and two ways were run with four operations instead of five.
- The pipeline model has no SDRAM epochs, treats table reads as descriptors that change nothing,
  and leaves out poison, the profile-write stall, the result FIFO reservation and the lane input
  FIFO limit. It sends each request in one step, without the stage register, the request FIFO
  and the controller queue of the message model.
- No pipeline run in `make model` has a sweep offer. The one-way run with one
  (`make model-pipeline-sweep`) takes about three minutes and stays outside, and two ways with a
  sweep, and four buckets on two ways, did not finish within the limit (section Changed lane
  rules).
- The pipeline model has no in-flight flags, core reset or forced drain, so the drop decided at
  FT and its level condition are not model-checked. The message model's core reset is one step,
  and its flag expiry is a step placed by the state of the channel, not by the 364 us of the text.
- Rival hits are at most two table reads, and a longer stream is covered only by the count of
  failed claims. The model does not show that the hold's delay of 10 cycles is needed.
- The replay rate of one in three cycles is checked as a spacing invariant. Its effect on the
  result link is not modelled.
- A waiting entry is marked due at any step, and liveness asks only that some path completes, so
  a claim that always misses the lane counter's due cycle would not be found. Replays held back by
  claims are caught by the bounded count of section Replays behind failing claims instead.
- The pipeline model has one set, so the claims of waiting entries on several sets are stood for
  by due marks at any step.
- The table-write stall was not shown to be needed, on the set or on the bucket. Without it the
  model passes as long as RD takes the profile of an in-flight table write (pipeline variant 10
  removes both). The model has one set, so the set compare is not distinguished from a stall on
  every table write.
- The arithmetic is abstracted away. Refill, clamp and color are checked by the testbench against
  the reference model.
