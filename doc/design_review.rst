=============
Design review
=============

The plan was reviewed before any design work by working concrete cases through it and recomputing
its budgets. Rows A1 to A13 are the findings on the architecture, and rows R2-1 to R2-6 those of a
second review of the revised plan. Rows R3-1 to R3-11 come from a review of the changed plan by a
reviewer who had only the requirements and that plan. Rows R4-1 to R4-4 come from a review of a later change to
the write-back buffer and the table-write stall, worked from the requirements, the plan and the
change alone, and row R4-5 from the model check of that change. Row R5-1 comes from the model
check of the three-bit epoch and several sdram resets. Rows R6-1 to R6-5 are cases that were
worked through the host core reset and its drain while they were designed. Rows R7-1 to R7-7 come
from a review of the registered hand-offs between the lanes and the dispatcher, the sweep engine
and the drain, worked from the requirements and the changed text alone. Rows R8-1 to R8-11 come
from a review of the revised lane rules and result framing, worked from the requirements and the
changed text alone. Row R9-1 comes from the model check of the lane's pick order, and rows R9-2 to
R9-8 from a review of the changed pick order and core reset drain, worked from the requirements
and the changed text alone. Rows R10-1 to R10-4 come from a review of the power-on reset copies,
worked from the requirements and the changed text alone. Row R11-1 comes from a top-level
simulation of traffic across the expiry of the in-flight flags, and rows R11-2 to R11-6 from a
review of the changed expiry rule, worked from the requirements and the changed text alone. Every fix is in the Policer
specification, and its section Differences from the architecture lists the fixes of the second
review and those of the third that change the architecture. The last column names the top-level testbench tests, the
make targets and the run records that cover each row as the design stands. A test marked planned
does not exist yet, and a row whose fix is not yet built is also listed in the specification's
section Known deviations.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - A1
     - The transmitter needs 9 true LVDS output drivers (8 data pairs and the clock). Only A/B
       pairs have them, and bank 2 has 8. nextpnr accepts a differential output on a C/D site, so
       no tool would have flagged it.
     - critical
     - Transmitter in bank 3 (12 A/B pairs). SDRAM channels in the upper-left and upper-right
       corners.
     - ``make test-pins``, whose bad-plan cases include an LVDS output on a C/D site
   * - A2
     - Receive FIFO read pointer at 300, write pointer at 420, and the forwarded clock is lost. An
       rx reset that clears the write pointer makes the core see 724 words and dispatch stale
       descriptors again. Clearing both sides loses 120 accepted descriptors. An sdram reset
       alone loses queued fills (16 miss entries hang) and queued write-backs (buckets revert).
     - critical
     - Crossing pointers are cleared only at power-on, the rx reset keeps the committed write
       pointer, and lanes keep fills and write-backs until completed and reissue them.
     - tests ``lost_forwarded_clock``, ``sdram_reset_mid_traffic`` and ``first_cycle_after_reset``,
       ``make test-link`` (clock lost in mid-frame)
   * - A3
     - A fill for bucket Y picks way 2 (bucket X) at its tag stage and installs at cycle 11. A
       descriptor on X issued at cycle 3 still hits way 2 and writes X's tokens over Y at cycle
       14. Two fills to one set can also evict a bucket whose parked operations have not replayed.
     - critical
     - The victim is taken at FT together with the miss-table entry, and a way with an operation in
       RD to WR or a miss-table entry is never a victim.
     - ``make model`` (message and pipeline), ``make lane-ctl-test``, test ``set_thrash_parked``
   * - A4
     - A bucket at 20 M/s misses. Its last replay frees the miss entry at cycle c while an arrival
       issued at c - 1 has not searched yet. The arrival hits and updates first, the replay then
       sees an elapsed time of -1 that wraps to 47.7 s of refill, and later packets go green.
     - major
     - Fates are decided at one stage in issue order, the entry is freed only by a replay with
       nothing parked behind it, and an operation that parks is never another's previous one.
     - ``make model`` (pipeline), test ``hot_bucket_miss``
   * - A5
     - Command operations had priority over the lane input FIFO. A table write on bucket X
       overtakes a queued 1,500-byte descriptor on X, which then goes red where the model says
       green.
     - major
     - Table commands travel through the receive FIFO and the lane input FIFO. Only the sweep
       keeps a priority port.
     - tests ``commands_under_backpressure`` and ``table_write_then_descriptor``
   * - A6
     - A bucket at 20 M/s parks 80 operations during a 4 us fill, and the lane's other misses add
       about 6, against 64 park slots. The lane stops, hits on its other buckets exceed 1 us, and
       the dispatcher blocks every lane.
     - major
     - 128 park slots. The rated case needs 86, and a 20 M/s bucket can wait 6.1 us for its
       fill.
     - test ``hot_bucket_miss``, and the full-length run ``full_hot_bucket`` of ``make full``
       (one bucket at 20 M/s inside 100 M/s, park list peak 63 to 72 of 128, run record
       Full-length rate runs). Hits on the other buckets still exceed 1 us in that run, a listed
       miss.
   * - A7
     - A double-bit error in SDRAM. The sweep reads the entry, updates it and writes it back with a
       fresh valid code, so the next descriptor gets status ok with garbage tokens or another
       subscriber's profile.
     - critical
     - The entry is marked poisoned on an uncorrectable read, and only a table write clears it.
       The form of the mark was changed by R2-6.
     - test ``ecc_single_double``
   * - A8
     - Up to six receive frames are accepted between two result headers, so a last accepted number
       moving from n to n + 2 does not show whether n + 1 was dropped. A wrong guess strands 16
       descriptors and 16 credits, and a CRC storm can stop the link.
     - major
     - Frames are accepted in sequence order, and the first good frame after a gap produces a drop
       report naming the range.
     - tests ``crc_errors``, ``crc_storm`` and ``malformed_frames``, ``make test-link``
   * - A9
     - At a bit error rate of 1e-12 the 4 Gb/s result link loses a frame about every 250 s, and its
       16 results are neither answered nor reported.
     - critical
     - Result frames are numbered and acknowledged, and the transmitter keeps 32 frames and resends
       from the gap. The window was changed by R3-6.
     - test ``result_frame_corruption``
   * - A10
     - A bucket emptied at counter 3,000,000,000 is hit at t = 900 after a core reset. The elapsed
       time is 1,294,968,196 cycles (14.4 s), the refill clamps to the burst and a packet that
       should be red goes green. A restarted sweep can leave buckets unvisited for 35.8 s, and an
       immediate reset loses up to 8,192 dirty entries.
     - critical
     - A host core reset drains and writes back first, the cycle counter and sweep index are
       cleared only at power-on, and the reset pin marks the table invalid.
     - tests ``core_reset_mid_traffic`` (every touched entry in SDRAM when the core reset begins),
       ``core_reset_emptied_buckets`` (emptied buckets answer red after the reset, and the cycle
       counter keeps pace) and ``core_reset_sweep_coverage`` (the sweep index goes on and no bucket
       waits beyond the half wrap)
   * - A11
     - SCLK runs only during a transfer, so a QSPI reset released on SCLK eats the first two edges,
       which carry the whole command byte in quad mode.
     - major
     - The shift logic is cleared, and its reset released, while CS# is high.
     - test ``qspi_reset_edges`` (a register access in the first transfer after the QSPI reset,
       with the first SCLK edge close to CS#), and every top-level test, whose first register
       transfer after power-on must take effect
   * - A12
     - With the first pin plan lanes 4 to 7 needed 32 multipliers beside channel B in the lower
       right, where there were 24 sites.
     - minor
     - The new pin plan puts lanes 4 to 7 in the upper-right quarter with 52 sites.
     - run record First full place and route (placement per unit). Without region constraints
       lanes 4 to 7 took multipliers in rows 10, 34 and 58 of the right half.
   * - A13
     - Four dual-port copies of 1,024 profiles of 112 bits need 28 EBR, not 16.
     - minor
     - Budget of 28 EBR.
     - run record First whole-design synthesis and packing (profile table 28 EBR)
   * - R2-1
     - Result frames 40 to 43 are sent and 41 is corrupted. An ack of the last frame received
       reads 43, the transmitter frees 40 to 43, and the 16 results of frame 41 are lost. When the
       last frame of a burst is lost, no later frame shows the gap at all.
     - critical
     - The ack names the last frame in unbroken sequence (40), a gap flag asks for a resend, and
       20 us without progress resends on its own.
     - tests ``result_frame_corruption`` (a frame lost in the middle of a run, and lost runs),
       ``stalls`` (ack time-out) and ``tx_reset_mid_traffic``
   * - R2-2
     - The DPU stops acknowledging for 30 s. Full result paths stall the lane pipelines and with
       them the sweep. A bucket visited just before waits 17.9 + 30 = 47.9 s, past the 47.7 s
       wrap, so its next refill covers 0.2 s and a packet that should be green goes red. The half
       wrap is passed after 6.0 s.
     - critical
     - An operation leaves the lane input FIFO only with a reserved result slot, and sweep
       operations need none, so the sweep never waits on the result path.
     - test ``long_outage_sweep`` (acknowledgements frozen for 400 us with the result paths full,
       112 sweep visits enter the lanes meanwhile), ``stalls``, ``sweep_coverage``
   * - R2-3
     - A fill for bucket X with miss entry 5 is still in the request FIFO when the sdram domain is
       reset. The lane reissues it and both execute. The first completion installs X and frees
       entry 5, a miss on bucket Y takes it, and the second completion installs X's data as Y.
     - critical
     - Requests and completions carry an epoch that advances at each sdram reset, and both ends
       discard the other epochs. The epoch was widened by R3-8.
     - ``make model`` (message), test ``sdram_reset_mid_traffic``
   * - R2-4
     - A table write moves bucket X from profile 2 (CBS 1,500 bytes, PBS 3,000) to profile 9
       (CBS and PBS 100,000) with 100,000 bytes in both counts. A 9,000-byte descriptor issued one
       cycle later takes the old profile, since the bypass carries only tokens, clamps the peak
       count at 3,000 bytes and goes red instead of green.
     - major
     - An operation waits at issue while a table write to its bucket is in TG to DC.
     - test ``table_write_then_descriptor``, ``make model`` (pipeline)
   * - R2-5
     - The device starts every configuration at address 0. With the golden image there, an
       updated primary is never the first image tried, so the fallback on a failed load guards
       only the golden image, which is never updated.
     - critical
     - Primary at address 0, golden at 0x800000, jump command in the last page, golden and last
       page protected.
     - ``make test-config`` for the layout and jump page. The fallback itself needs a board, which is
       outside the project.
   * - R2-6
     - A poisoned entry was stored with check bits 0 and 1 inverted (syndrome 0x03). One later
       flip of check bit 1 leaves syndrome 0x01, which decodes as a correctable error, so the
       garbage entry reads back with status ok.
     - critical
     - The mark is both token fields all ones, stored with a valid code. One error is corrected
       back to the mark, and two read as uncorrectable and set it again.
     - tests ``poison_plus_single_error`` and ``ecc_single_double``, ``make test-model``
   * - R3-1
     - At the rated 100 M descriptors/s the lanes produce 100 M results/s, plus write-done words
       and four data words per table read. The merge wrote one word per core cycle into the FIFO
       to the tx domain, which is 90 M words/s, so the lane result FIFOs fill, intake stops and the
       device settles near 90 M/s.
     - critical
     - The merge moves up to two words per core cycle, from two lanes or two words of one group,
       into a FIFO of two banks of 256 words (180 M words/s, one more EBR). Not built yet.
     - test ``result_rate_full_load``, and the full-length run ``full_rate`` of ``make full``
       (100.001 M results/s and 3.2000 Gb/s of result words over 20 ms)
   * - R3-2
     - At the rated load each lane evicts 1.93 M entries/s (1.875 M misses and 0.06 M sweep
       misses), and a write-back is held until its write completes, up to the 4 us fill budget. By
       Little's law that is 7.7 entries in a buffer of 8, and no issue stall covered a full buffer,
       so a miss could find no place for its dirty victim.
     - critical
     - 16 entries, which cover 8.3 us of hold. A miss that finds no free slot is rejected at FT and
       issues again.
     - ``make model`` (pipeline), ``make lane-ctl-test``, test ``hot_bucket_miss``
   * - R3-3
     - One miss-table entry is free, and misses on buckets X and Y issue in consecutive cycles.
       Both pass the stall at IS, because X allocates the entry only at FT two cycles later. Y
       then reaches FT with no entry and no rule for what follows. Park slots, write-back entries
       and victim ways have the same gap.
     - major
     - Resources are taken only at FT. A park or miss that lacks any of them is rejected there, and
       the operations in IS to FT are given back to the heads of their queues in order.
     - ``make model`` (pipeline), ``make lane-ctl-test`` (no_victim scenario)
   * - R3-4
     - A commit moves the committed write pointer of the receive FIFO from 0 to 16. The Gray codes
       0x000 and 0x018 differ in two bits, and a core sample that catches only bit 4 reads 0x010,
       which decodes to 31. The core then reads 15 words that were never committed.
     - major
     - As built, each accepted frame's word count crosses as a commit record through a 16-entry
       dual-clock FIFO, and the core advances its own copy of the pointer. No pointer crosses as a
       Gray code.
     - ``make test-link``, tests ``short_frames`` and ``lost_forwarded_clock``
   * - R3-5
     - A frame carries 16 descriptors for one bucket, which arrive at 111 M/s. The lane executes
       one bucket's operations every 22.2 ns, so the last result is 15 x 22.2 = 333 ns behind the
       first and 1,170 ns after its descriptor, against the 1 us hit bound. A descriptor that finds
       its bucket's tag in the cache with the fill still outstanding parks for up to 4 us, and the
       plan did not say which bound applies.
     - major
     - A parked operation is a miss (5 us bound). The 1 us bound holds while each bucket's
       descriptors arrive at up to 20 M/s, and the interface states this condition and the burst
       case.
     - test ``smoke`` (hit and miss bounds), and the full-length run ``full_latency`` of
       ``make full`` at the interface's one-bucket limit, which misses the 1 us bound (2,062 ns at
       8dce9e3, run record Full-length rate runs) and is a listed miss
   * - R3-6
     - Results leave at 30 M/s, so each result frame carries one result and lasts 32 ns. An ack
       takes about 1.5 us to return, in which 45 frames go out, but the transmitter kept only 32.
       It stops for about 0.4 us in every round trip, and hits wait past 1 us. Nothing bounded the
       time the DPU may take to acknowledge.
     - major
     - The window is bounded by 512 payload words (one EBR) and 128 frames, and the DPU must end the
       frame carrying the ack within 2 us of the acknowledged frame's end. At most 69 frames or 256
       words are then outstanding. The transmitter keeps only 32 frames in this build.
     - planned: a test of one-result frames with the DPU acknowledging late
   * - R3-7
     - A profile with CIR and PIR of 1,373 B/s and CBS and PBS of 60,000 bytes is set to a reserved
       mode for 50 s and then back to mode 0. The sweep skipped its buckets, so an empty bucket's
       elapsed time wraps to 50 - 47.7 = 2.3 s and refills only 3,128 bytes. A 9,000-byte
       descriptor that should be green goes red.
     - minor
     - The refill does not depend on the mode, and a sweep visit refills the bucket and sets its
       last visit whatever the mode.
     - ``make test-model``. A test of a sweep across a reserved mode is planned.
   * - R3-8
     - The host pulses the sdram reset four times within the 200 us initialisation while a fill of
       epoch 1 waits in the request FIFO, which the controller does not read in reset or
       initialisation. After the fourth release the two-bit epoch is 1 again, the stale fill runs
       beside its reissue, and the double install of R2-3 returns. A write also completed at its
       WRITEA command, so a reset in the next three cycles cut the burst after its lane had freed
       the entry.
     - minor
     - Three-bit epoch, old-epoch requests discarded at the head of the FIFO as soon as the reset is
       released (during initialisation as well), and a write completes after its last data beat.
     - tests ``sdram_reset_mid_traffic`` and ``sdram_reset_burst`` (nine resets in a row, so the
       epoch wraps), ``make model-message-wrap`` and broken variant 13, and the storm case of
       ``make sdram-smoke``
   * - R3-9
     - The specification gave CIR and PIR as 16.16 bytes per core cycle and the interface as 16.16
       token units per core cycle. A token unit is 2^-16 byte, so the readings differ by 65,536.
       For 1 Gb/s the first gives 91,022 (0x0001_638E) and the second a value that does not fit in
       32 bits.
     - minor
     - Both documents give the rates as unsigned 16.16 bytes per core cycle.
     - Document fix only.
   * - R3-10
     - The result idle word 0xC5C5_C5C5 puts the nibble 0101 on every even pair, and a slip of two
       bits gives the same nibble. The DPU can align an even pair two bits off on the idle word and
       see the error only when frames fail their CRC.
     - minor
     - The idle word is 0xCCCC_CCCC. Every pair carries 1100, whose four rotations all differ.
     - ``make test-link`` and every top-level test, which align on the idle word. No test slips one
       pair alone.
   * - R3-11
     - A page program (0x02) with FLASH_COMMAND bit 8 clear sends no address, so the address check
       has nothing to refuse. The flash takes the first three buffer bytes as the address, and
       0x80, 0x00, 0x00 programs the golden image at 0x800000 behind only the block protection.
     - minor
     - Program and erase are refused unless bit 8 is set and the address is below 0x800000.
     - test ``flash_update`` (program and erase into the golden region and its jump page refused,
       nothing on the pins), ``make flash-test`` and ``make flash-mutants`` (program or erase without
       the address among the planted faults)
   * - R4-1
     - If the victim way were reserved at TG and its write-back slot taken at FT, a miss on the
       evicted bucket one cycle behind could stage its fill before the slot existed. The fill would
       pass the rule that fills wait for pending write-backs, reach the controller first and read
       the old entry.
     - critical
     - None needed as built. The victim way, its new tag and the write-back slot are all taken at
       FT in one cycle, and the slot is pending from that edge, before any later miss can load a
       fill.
     - ``make model`` (pipeline, variant 13), ``make lane-ctl-test`` scenario ``refill_pending``,
       the lane's assertion on a fill sent while a write-back is pending
   * - R4-2
     - Write-back W and then fill F of one bucket are sent. W reaches the controller's bank queue
       and F is still in the request FIFO when an sdram reset clears the queue. F survives in the
       FIFO and could execute against the old entry ahead of the resent W.
     - major
     - None needed as built. The controller discards every request of another epoch at the head
       of the request FIFO from the second cycle after the reset is released (row R3-8).
     - ``make model`` (message, variants 2 and 11), tests ``sdram_reset_mid_traffic`` and
       ``evict_refill_under_reset``, ``make lane-ctl-test`` scenario ``refill_reset``
   * - R4-3
     - After the change the image needs about 72,000 logic cells by estimate, while packet-mode
       profiles may add up to a tenth per lane. The headroom for that growth had not been shown.
     - major
     - The measured headroom is recorded with the first full place and route. Packet mode must be
       measured on a copy of the lane before it is built.
     - run records "First full place and route" (about 10,000 cells free at 88.0 % of the logic
       cells) and "Second full place and route" (about 4,900 free at 94.1 %, with the host port,
       statistics and flash window in). Packet mode is not measured yet, and the headroom is now
       below a tenth of the lanes.
   * - R4-4
     - With a stall on any table write in FT to DC, eight writes of one command frame that hash to
       one lane hold it for up to 64 cycles, and a hit queued behind them exceeds the 1 us budget.
     - minor
     - The stall compares the cache set only, so a burst of writes delays only new operations on
       the sets it writes. Fills and replays still wait behind a write on any set, which adds at
       most 64 cycles to the miss latency of that lane during such a burst.
     - ``make lane-ctl-test`` scenario ``write_stall``, ``make model`` (pipeline, variant 16), tests
       ``table_write_then_descriptor`` and ``commands_under_backpressure``
   * - R4-5
     - After an sdram reset the lane sent marked (reissued) requests ahead of new ones. A marked
       fill then waited for a new write-back, which waited for the marked fill, and the lane
       stopped.
     - critical
     - Marked requests have no priority. Every pending write-back still goes ahead of every fill.
     - ``make model`` (message, two ways, variant 9), ``make lane-ctl-test`` scenario
       ``refill_reset``
   * - R5-1
     - With a one-bit epoch and resets spaced only by the initialisation, a fill completion waits in
       the completion FIFO through two releases. The epoch is then back at the completion's value,
       and the lane takes it as current and installs stale data.
     - minor
     - Resets must be spaced so that old completions have drained as well as old requests. The core
       pops the completion FIFO every cycle, so the RTL needs no change, and the three-bit epoch
       leaves eight releases against the three that a stale request can survive.
     - ``make model-message-wrap`` and broken variant 16, test ``sdram_reset_burst``, the storm
       case of ``make sdram-smoke``
   * - R6-1
     - A core reset is taken while result words are still in the result merge. They are lost, and
       the merge's count of open result groups no longer matches the lanes.
     - major
     - The core reset begins only when every lane has drained and the merge holds no word.
     - test ``core_reset_mid_traffic`` (every accepted descriptor answered once), and a simulation
       assertion in the core
   * - R6-2
     - Descriptors already in the dispatcher's pair register when intake closes are lost at the core
       reset.
     - major
     - The lanes are asked to drain only when the dispatcher's own empty flag shows no pair held,
       popped or in an output register, and no sweep offer waits.
     - test ``core_reset_mid_traffic``, and simulation assertions that compare the empty flag with
       the dispatcher's own count and output registers
   * - R6-3
     - A drain forced while an SDRAM channel is held in reset finds the write-back buffer full, so
       every further miss is rejected and the parked operations never reach the write stage to be
       answered as dropped.
     - major
     - A lane that is dropping gives up its waiting fills and takes no victim, so every operation
       it holds reaches the write stage and is answered as dropped.
     - test ``core_reset_forced_drain``, ``make lane-ctl-test`` scenario ``flush_drop``
   * - R6-4
     - A profile written by the host just before the core reset is lost if the profile table is
       cleared with the core.
     - minor
     - No reset clears the profile table's RAM, and only power-on reset clears a commit in flight.
     - test ``profile_kept_across_core_reset`` (one profile written just before the request and one
       during the drain, both used after the reset), which fails when the second commit is left out
   * - R6-5
     - After a forced drain, a fill sent before the forcing completes once the channel leaves its
       reset. If the lane has given that miss-table entry to another bucket, it installs the wrong
       entry.
     - major
     - Each miss-table entry and write-back slot keeps an in-flight flag that survives the core
       reset and is cleared by its completion or an epoch change, and a flagged entry or slot is
       never allocated. The flags of free entries and slots expire 364 us after the last core
       reset, for requests and completions that the reset cut off. A lane that is dropping allocates nothing
       (specification, section Requests in flight).
     - test ``stale_fill_after_forced_drain``, in which fills sent in a new epoch just before the
       forcing complete after the core reset while new buckets hold lane 1's entries. It passes on
       b646b65. On c6d0384 the lane's assertion on completions stops it, and when the run goes on
       past the assertion, table reads of two new buckets return the committed counts of two old
       buckets (30,000 and 32,000 bytes) where the model holds zeros. The lane bench scenario
       ``drop_late_fill`` holds one fill across the drain inside one lane, passes on b646b65 and
       fails on c6d0384 with a table read of another bucket's data. The lane's assertions on
       allocation and completions in ``make lane-ctl-test``
   * - R7-1
     - The lane's space flag counts the flags of the three cycles before the current one instead of
       the current cycle and the two before it. With 31 entries held and no flag in flight, two
       flags are granted in a row and the FIFO reaches 33 entries.
     - major
     - The text now names the current cycle and the two before it, as the RTL counts them. The
       lane asserts in simulation that no push meets a full FIFO and that every operation arrives
       two cycles after its flag.
     - every top-level test and ``make lane-ctl-test`` (both assertions), ``make test-dispatch``
       (an operation sent without the flag fails it, seen with the dispatcher reading the flag
       without its register)
   * - R7-2
     - If the entries held were counted from the issue pointer, a reject that offers four
       operations again would find their slots given to newer operations.
     - major
     - Entries are held from the write until the operation passes FT, which is the RTL's count
       (write pointer less pop pointer). The text now says so.
     - top-level tests with rejects (``set_thrash_parked``, ``hot_bucket_miss``), ``make
       lane-ctl-test``
   * - R7-3
     - A sweep offer is taken again while the first take is still in TG or FT, because the text
       forbade a second take only in the cycle of the report. Extra visits follow, and a stray
       report can clear the next offer of the same lane, whose bucket then waits a whole pass.
     - major
     - A lane does not take an offer while its operation is in IS, TG or FT, nor in the cycle of
       the registered report, and each take is reported once. The RTL already held the take from
       IS to FT. The text now states it.
     - ``make lane-ctl-test`` scenario ``sweep_write`` (lane assertions that an offer enters once,
       seen to fail with IS free to take the offer in the cycle of the report, and that the fields
       at FT equal the offer), ``make sweep-test``, the pipeline model's property and broken
       variant 17 (runs/model-checking.md)
   * - R7-4
     - A lane could take a sweep offer on half-cleared tags during the 256 cycles after a reset.
     - minor
     - A lane takes no sweep offer and no input operation while it clears its tags. The RTL
       already gated issue on the clearing. The text now states it.
     - ``core_reset_first_cycle``, ``first_cycle_after_reset``
   * - R7-5
     - The space-flag rule, the drain's step 2 and the reset copies leave open whether an
       operation in the dispatcher's output register can miss the drain request.
     - minor
     - None needed. The core waits for the dispatcher's empty flag, which stays clear while an
       output register is loaded, and the lane sees the request a cycle later through its own copy,
       when the operation is already in its FIFO.
     - ``core_reset_mid_traffic``
   * - R7-6
     - A drain could end while write-backs wait in an SDRAM channel's queue, and the core reset
       would clear them.
     - none
     - The walk ends only when every write-back slot has its write completion, which the channel
       returns after the write burst has left the pins, so nothing waits in a queue (section Cache
       write-back before a core reset). This rule did not change.
     - ``core_reset_emptied_buckets``
   * - R7-7
     - The text claims that Yosys merges equal flip-flops and drops ``keep`` on a split register,
       with no check that the copies survive.
     - minor
     - ``make pack-check`` now runs ``scripts/check_copies.py``, which fails when two lanes share
       one of the copies. It fails on the netlist of bc116a4 and passes on the changed design.
     - ``make pack-check`` inside ``.ci/run``
   * - R8-1
     - A bucket at 20 M/s misses and 55 operations park behind its fill. If the chain replays at
       45 M/s, the result line must carry 70 + 10 + 45 + 1 = 126 M results/s against the 111.1 M/s
       of frames of 16. The held results queue in front of every other lane's results, and a hit
       beside the bucket waits several frames more than the 1 us budget allows.
     - critical
     - Replays of one entry enter IS at least three cycles apart (30 M/s), so the line carries
       111 M/s while a chain replays, and a frame carries up to 32 results (117.6 M/s) when more
       than 16 were waiting as the frame before it started (specification, sections Pick register,
       A bucket at 20 M/s beside a miss, Link rates and frame efficiency and Latency). The
       arithmetic still allows hits of 1,019 ns while a chain replays, and hits beside a hot bucket
       are a known deviation. Section Latency still says that parked operations replay at one per
       two cycles, which the pick rule overrides.
     - test ``replay_chain_spacing`` (110 results of a chain, every pair three cycles apart with
       new operations parking and without, on b646b65, and pairs two and four cycles apart on
       c6d0384), test ``result_rate_full_load``, and the full-length run ``full_hot_bucket``, a
       listed miss. On b646b65 it gave hits of at most 1,245 ns in the hot bucket's lane (62 of
       1,572,946 hits above 1 us) and 942 to 966 ns in the others, against 1,958 and 1,046 to
       1,062 ns on d619135.
   * - R8-2
     - Operation A on bucket X waits in IS behind a table write on its set, and its first search
       finds X's entry with one operation left parked. That last replay passes FT and frees the
       entry while A still waits. Operation B on X enters IS behind A. A stall predicted from A's
       first search lets B through as if A would park, both execute one cycle apart, and B reads
       the tokens before A has written them.
     - major
     - The stall uses the search of the cycle in which B enters IS, the last cycle of A in IS, and
       stalls when FT frees the entry in that cycle (specification, section Issue stalls).
     - ``make lane-ctl-test`` scenario ``chain_stall``, the pipeline model's broken variant 25
       with trace ``pipeline_stale_search``, which fails on "token value" in ``make model`` at
       6bc5bbe
   * - R8-3
     - Four rivals of a set are cached and hit at 12 M/s each. A hit pins its way for the 9 cycles
       RD to WR and each rival hits once in 7.5 cycles, so no way is ever legal at FT. A fifth
       bucket that misses fails every claim until its parked operations fill the park list.
     - major
     - A claim that fails with a way free of entries holds its set. New operations on the set are
       not taken into IS, and the claim is due again 10 cycles later, so it takes a way within
       about 50 cycles of its freeing (specification, section Way claims).
     - ``make lane-ctl-test`` scenario ``claim_starve`` (every miss answered within 450 cycles, the
       5 us miss budget, and the lane's assertion that the first waiting entry of a set takes a way
       within 100 cycles of a way of its set coming free), test ``claim_beside_rival_hits`` (first
       result within 180 cycles, fails at a bound of one cycle), pipeline model variant 30 with
       trace ``pipeline_claim_starved`` (fails on "claim starved" in ``make model`` at 6bc5bbe).
       Scenarios ``claim_order`` and ``claim_overtaken`` check that a later miss never takes a way
       ahead of an entry of its set that waited first.
   * - R8-4
     - A fill waits in the lane's request register when a forced drain's core reset begins. The
       reset clears the register and the core side of the channel, so the completion never comes
       and the entry's in-flight flag stays set. Every such loss removes one miss-table entry for
       good, and after 16 the lane can take no miss.
     - major
     - The flag of every free entry and slot clears 2^15 core cycles (364 us) after the core reset
       ends, by which time every request sent before it has been discarded or executed
       (specification, section Requests in flight).
     - test ``entries_free_after_core_reset`` (lanes of channel A hold requests in their registers
       at the reset, and lane 1 takes 16 misses again 400 us later, on b646b65; it fails with a
       level of 17), message model variant 19 with trace ``message_flag_leak`` (fails on "all operations
       complete" in ``make model`` at 6bc5bbe). The bound itself is derived, not
       checked (known deviation).
   * - R8-5
     - A reject at FT in cycle c meets the fill that PK picks at the end of c and marks issued.
       Emptying PK without marking the fill ready again loses it, and its parked operations wait
       for ever. Keeping it in PK while the squash gives it back installs it twice.
     - major
     - In the squash cycle c + 1 IS takes nothing, PK is emptied and not loaded, and every fill
       marked issued is marked ready again, the one picked at the end of c included. PK is loaded
       again in c + 2 (specification, section Pick register).
     - ``make lane-ctl-test`` scenario ``reject_pick``, test ``reject_beside_fills`` (fails with
       two bits flipped in one entry), pipeline model variants 26 and 27 with
       traces ``pipeline_fill_kept_issued`` and ``pipeline_fill_taken_in_squash``, which fail in
       ``make model`` at 6bc5bbe
   * - R8-6
     - A miss passes FT in the cycle before the lane starts dropping and leaves an entry waiting
       for its fill. A single pass over the entries at the start of the drop misses it, its parked
       operations are never answered, and the drain does not end. A miss that passes FT while the
       lane drops and takes an entry does the same.
     - major
     - Dropping is a level. In every cycle of it each entry that waits for its fill or a way is
       made installed, a dropped miss takes no entry, slot or way, and no request is sent
       (specification, section Forced drain).
     - ``make lane-ctl-test`` scenarios ``drop_busy``, ``drop_no_entry`` and ``drop_late_fill``
       (the last two fail on c6d0384), tests ``core_reset_forced_drain``,
       ``forced_drain_counts`` and ``stale_fill_after_forced_drain``
   * - R8-7
     - A replay is picked while the previous replay of its entry is still in TG, before FT has
       moved the chain's head. Read from the head, its park slot would be the previous one's, and
       one operation would replay twice while the next is lost.
     - minor
     - The park slot of the next replay is the link read as the previous one left IS
       (specification, section Pick register).
     - ``make lane-ctl-test`` scenarios ``forward``, ``chain_end`` and ``chain_stall``, tests
       ``hot_bucket_miss`` and ``replay_chain_spacing``, which check every result of a chain
       against the model in arrival order
   * - R8-8
     - With misses and parks counted as they arrive, a forced drain that drops every parked
       operation counts each one in MISSES or PARKED and again in DROPPED, so the counters add up
       to more operations than were answered.
     - minor
     - A hit counts as it passes FT, a miss or park as its replay passes FT, and an operation
       answered as dropped only in DROPPED (specification, section Statistics, Counting).
     - test ``forced_drain_counts`` (passes on b646b65, fails on c6d0384 with MISSES up by 58
       and PARKED by 96 for 10 sweep visits), test ``statistics_counters``, the lane bench's count
       of every entry as a hit, miss, park or drop in each scenario
   * - R8-9
     - A result frame had two header words and a CRC word for at most 16 results, 19 words, so
       the link carried 105.3 M results/s. The 5.3 M/s above the load had to cover the clock
       tolerance, table-read data words, drop reports and status frames, and no sum showed that it
       did. At the rated load the line was 95 % busy, and the results held back by a fill queued
       for several frames.
     - major
     - One header word with the low 8 bits of the frame number and 11 bits of the taken count, so a
       frame of 16 is 18 words (111.1 M/s), and a table of the spare items (1.0 M/s, with the
       table-read rate marked as assumed) (specification, section Link rates and frame efficiency).
     - test ``result_rate_full_load``, the full-length run ``full_rate`` (111.00 M results/s with
       receive frames back to back and 100.001 M/s at the rated load, commit d619135, run record
       Full-length rate runs). On b646b65 it carried 100.000 M results/s with hits of at most
       893 ns, and 110.92 M results/s back to back.
   * - R8-10
     - The margin of the result link was worked for full frames of 16. A frame carries only the
       results that wait when it starts, so at 100 M/s (0.8 results per word cycle) the frames
       settle where n = 0.8 (n + 2), at 8 results and 10 words, and the line is busy in every
       cycle. The text gave 12 words, from n + 3 words per frame. The spare exists only once a
       backlog lengthens the frames, so held results and table-read words first queue, which the
       latency budget did not show.
     - major
     - The text gives the settled length, says that the line is then always busy and that longer
       frames carry more, up to 111.1 M/s with frames of 16 and 117.6 M/s with frames of 32, and
       bounds the wait with frames of 16 while a typical hit waits about 20 tx cycles
       (specification, sections Link rates and frame efficiency and Latency).
     - the full-length run ``full_rate`` (8 results per frame most often, commit d619135, run
       record Full-length rate runs, and 45,720 frames of 8 results on b646b65). In the run of
       ``full_hot_bucket`` on b646b65, 7,018 frames carried 16 results and none carried more.
   * - R8-11
     - At the rated load result frames follow each other without idle words. After a corrupted
       word the DPU cannot tell where the next frame starts, and the 4-bit marker 0xA also occurs
       in the data words of table reads and in status payloads, so the first word with the marker
       is not a safe header.
     - minor
     - Every later word with marker 0xA, a legal type and a legal count is a candidate, each is
       followed to its CRC word, and the first that passes fixes the boundary, within 68 words of
       the loss (interface, section Result frames).
     - test ``result_header_corruption`` (two headers changed at 107 M/s, every descriptor
       answered after the boundary is found again)
   * - R9-1
     - The miss table is full, every way of a set is held by installed entries, and an entry of
       that set waits for a way. A new operation that misses is rejected, and after each reject
       only the first pick of PK reaches FT before it is rejected again. A due claim goes ahead of
       every replay and a squashed claim is due again at once, so the failing claims take that
       place every time, no replay passes FT, no entry is freed and the lane stops taking input.
     - critical
     - After a claim has passed FT, a replay that can be picked goes ahead of the claims until a
       replay has passed FT (specification, section Pick register).
     - ``make model-pipeline-breaks`` variant 32 (replay starved), ``make lane-ctl-test`` scenario
       ``replay_starve`` (fails with the lane of 096cebe, up to 11,377 cycles without a result),
       run record Model checking of the lane protocols, section Replays behind failing claims
   * - R9-2
     - Entries A and B of two sets come due at one mark while installed entry X has parked
       operations and it is not the replays' turn. A's claim is picked, then B's claim two cycles
       later while A is still in IS, then a third set's claim in the cycle in which A passes FT,
       because the turn is seen only a cycle later. Three claims pass FT before X's replay, where
       the text allowed one, and the one-set pipeline model never holds two claims in PK to FT.
     - major
     - The bound that the turn gives is stated: at most three claims between two replays, those
       picked before the first of them has passed FT. Known deviations says that the case of
       several sets is checked by the lane, not by the model. Claims are not serialised, because
       with the lowest entry first that could starve the claims of higher entries.
     - lane simulation assertion of at most three claims between two replays, ``make
       lane-ctl-test`` (fails with a bound of two in 11 of 27 scenarios and without the turn in
       replay_starve), run record Model checking of the lane protocols, section Replays behind
       failing claims
   * - R9-3
     - Claim U passes FT and gives the replays the turn, and W comes due. PK picks X's replay, then
       Y's while X's is in IS, then X's next replay because X's first passes FT only at the end of
       that cycle. W waits for three replays, where the text allowed one.
     - minor
     - The text states three replays, those picked before the first of them has passed FT, and the
       way claim arithmetic adds about 6 cycles for each claim, 62 cycles in all, inside the
       100-cycle check.
     - lane simulation assertion of a way taken within 100 cycles, ``make lane-ctl-test``
       scenarios claim_starve and claim_pinned, test ``claim_beside_rival_hits``
   * - R9-4
     - The park list is full and a bucket at 20 M/s is installed with a chain. Each 8-cycle round
       replays one operation, which frees a slot, parks the next hot operation in it and rejects
       the one after, which squashes the second replay. The chain keeps its length, the bucket is
       answered at about 11 M/s and the lane's input FIFO stays full. The text said the chains
       replay and free their entries.
     - major
     - No design change. The text states what holds: a replay passes FT at least in every other
       round, so every operation is answered, and a fed chain need not shrink under rejects.
       Known deviations lists the rate beside the park list overflow at the fill budget that
       leads to it.
     - planned: a lane bench scenario with the park list full and a bucket at 20 M/s, ``make
       lane-ctl-test`` scenario replay_starve for progress under rejects
   * - R9-5
     - In a round that is the replays' turn, PK loads a replay first after the squash, and a claim
       that a reject squashed is picked second and can be squashed again. The text said that PK
       takes the claim back at its next load.
     - minor
     - The text says that PK takes the claim back at its first load at which neither a fill nor
       a replay goes ahead of it.
     - ``make lane-ctl-test`` scenarios reject_pick and replay_starve
   * - R9-6
     - The text counts 31 broken pipeline variants and cites variant 32.
     - minor
     - The text states that the variants are numbered 1 to 32 and that number 9 is not used.
     - ``make model-pipeline-breaks`` (the list in ``mk/model.mk``)
   * - R9-7
     - A 16-cycle mark lands while an entry's claim is in IS to FT, and PK claims the entry again
       two cycles later. The text did not say whether the second claim could take a second way and
       leave a stale tag of the bucket.
     - minor
     - None in the design. FT lets a claim take a way only if its entry still waits for one as the
       claim leaves TG and no claim of the entry takes a way in FT in that cycle, and Way claims
       now states this.
     - ``make lane-ctl-test`` (second claims dropped at FT in 23 of 27 scenarios, and a copy
       without the guard fails 70 of 108 runs), run record Model checking of the lane protocols,
       section Replays behind failing claims
   * - R9-8
     - After the drain is forced, a lane that drops reports done whenever it is idle, and the core
       holds its gathered done register clear until the lanes have been asked to drain. Host core
       reset still said that a lane reports done a cycle after its walk ends.
     - minor
     - Host core reset states both rules.
     - tests ``core_reset_forced_drain``, ``forced_drain_counts`` and ``drain_waits_for_dispatch``
   * - R10-1
     - The forwarded clock returns 40 ns before the core has counted 90 quiet cycles, so the
       clock-lost flag rises while rx_clk runs. It set the rx reset between two rx edges, and the
       registers that survive that reset (expected sequence number, commit record and its pointer,
       drop FIFO, counters, header mailbox) could take framer outputs that changed inside their
       setup window. A commit record with a wrong count moves the core's committed pointer off the
       frame boundaries.
     - major
     - Only power-on reset sets the rx reset register at once. The clock-lost flag reaches it
       through a two-stage synchroniser on rx_clk, and the rx copy of power-on reset holds it
       until that synchroniser has passed a value taken after the reset. The transmit link's reset
       is set at once only with power-on reset and needs no change.
     - test ``rx_reset_on_edges``, ``make check-crossings`` (row 8 is a bit row into
       ``u_down_sync``, and any other asynchronous source of ``rx_rst`` than power-on reset matches
       no row), tests lost_forwarded_clock and por_with_clock_stopped
   * - R10-2
     - A frame accepted in the cycle before a retrain or storm pushes its commit record or drop
       report while the rx reset is asserted, and the statistics and status mailboxes keep sending
       through a tx or rx reset. The clock-crossing list said that every write and read enable of a
       crossing is held low by its domain reset, and it gave no stage counts for four of the power-on
       reset copies.
     - minor
     - The list states the reason that holds: each enable comes from a register that the same copy
       or the domain reset clears, and that reset is released no earlier. It gives the stage count
       of every copy and every domain reset.
     - ``make check-crossings``, tests power_on_reset_mid_traffic, rx_reset_after_commit and
       retrain_after_commit
   * - R10-3
     - Power-on reset ends 0.1 ns before an rx edge while rx_clk runs, inside the recovery time of
       the rx reset register's set. The documents said that power-on reset reaches only reset
       synchronisers and the SCLK toggles, left out that register, the transmit link's reset
       register and ``ignore``, gave no reason why the two registers stay set, and said that SCLK
       does not run when power-on reset ends while a transfer can run across it.
     - minor
     - The clock-crossing list, the clock and reset plan, the constraints document and the
       specification name every register that power-on reset reaches. They state that the D input
       of each link reset register is still 1 from a synchroniser that the same reset set, and give
       the edge argument for the SCLK toggles.
     - ``make check-crossings`` (rows 23c, 23d, 23j and 23k), tests por_release_on_clock_edges,
       por_with_clock_stopped and qspi_read_under_por, ``make fourstate``
   * - R10-4
     - A channel takes a lane's request at the first core edge of a core reset. The text said that
       the core reset clears the core side of both channels and did not say whether that request
       is kept, on which edge it is taken or when it enters the request FIFO.
     - minor
     - Host core reset and Requests in flight state that the channel takes it at the first edge at
       which the reset is asserted, holds it in its staging register, which the reset does not
       clear, and writes it into the request FIFO at the next edge. Only power-on reset clears that
       FIFO's write side, so the request is executed.
     - planned: a core_reset_first_cycle case with a request taken on the asserting edge
   * - R11-1
     - Fills and write-backs are sent in the 364 us after a core reset. At the expiry 2^15 core
       cycles after the reset every in-flight flag cleared, those of the new requests too, so a
       fill that completed after the expiry found its flag clear and the lane's check stopped the
       simulation. A request loaded in the expiry cycle also lost its flag. The entries and slots
       stayed busy until their completions, so no result was wrong.
     - major
     - The expiry clears only the flags of free entries and slots. The core reset frees every entry
       and slot and a flagged one is never allocated, so a busy one's flag belongs to a request
       sent after the reset (specification, section Requests in flight).
     - test ``requests_across_flag_expiry`` (one core reset, and two with an sdram reset and a
       retrain, fails on 7784a36 with "completion of fill 10, which is not in flight"), ``make
       lane-ctl-test`` scenario flag_expiry (fails on 7784a36 on every seed), ``make
       model-message-breaks`` variant 21 (fails on "unexpected fill completion"), run records
       Requests across the in-flight flag expiry and In-flight flag expiry on the lane bench
   * - R11-2
     - A forced drain's core reset cuts off a request of lane 1, and a second core reset ends
       100 us later. The text said that the flags expire 364 us after the core reset, while the
       lane counts from the second reset.
     - minor
     - The text says that the count runs from the last core reset and that each core reset starts
       it again.
     - ``make model-message-core2`` (two core resets and an sdram reset), test
       ``requests_across_flag_expiry`` with ``+expiry_case=mix`` (two core resets, no request cut
       off)
   * - R11-3
     - A channel is held in its sdram reset from before the forcing until 500 us after the core
       reset. At the expiry a fill of the old epoch is neither discarded nor executed, its entry
       is freed and taken by another bucket, and both fills wait in the channel. The text's
       argument did not cover this. At the release both are discarded because the epoch advances,
       so the outcome is safe.
     - minor
     - The text names the request held in a channel in reset and says that the release discards
       it. The message model's expiry still waits until no old request is in the channel.
     - ``make lane-ctl-test`` scenario expiry_held_epoch (15 or 16 fills held across the core reset
       and the expiry, their entries sent for new buckets, 43 to 47 requests discarded at the
       release)
   * - R11-4
     - The rule holds only if no forced drain falls inside the count, because a drop frees entries
       whose flags are set. The text did not say so.
     - minor
     - The text gives the arithmetic: a core reset can be requested only after the previous one has
       ended, and the drain is forced 90,000 cycles after the request, later than the 2^15 cycles.
       A lane assertion stops a simulation that drops while the count runs.
     - the lane assertion, ``make lane-ctl-premise`` (a drain forced 4,500 cycles after a core
       reset stops on it), and the lane bench's check of the forcing distance in every scenario
   * - R11-5
     - Requests in flight said that the flags are cleared only at power-on and that busy flags are
       kept until their completions, which leaves out the other ways they clear. Row R6-5, the
       known deviations and the model's trace of the flag leak still stated the old expiry.
     - minor
     - The text says that only power-on reset clears the flags and their epoch, and that busy flags
       also clear with a new epoch. The other places state the new expiry.
     - ``make model-message-breaks`` variants 17, 19, 20 and 21, which each remove or change one of
       these rules
   * - R11-6
     - While a lane drops, a write-back sent before the forcing completes and frees its slot. The
       text of section Forced drain said that the lane uses no completion other than to clear the
       flags.
     - minor
     - The text says that a fill completion only clears its flag and that a write completion frees
       its slot as usual.
     - ``make lane-ctl-test`` scenarios flush_drop and drop_late_fill, which drop while the bench's
       SDRAM side still answers. No scenario counts the write completions during the drop
