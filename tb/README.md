# Top-level testbench

The testbench runs `policer_top` with its real pins in Verilator (`--timing`). A DPU model drives
the sixteen receive pairs bit by bit and reads the eight result pairs, two SDRAM models sit on the
channel pins, a QSPI host model reaches the register port, and a SPI NOR model sits on the
configuration flash pins. Every result the DPU model receives
is checked against the C++ reference model, which is fed the operations in the order in which they
enter the lanes. At the end of each test every touched bucket is read back through the link and
compared with the model's table, and the DPU's credit must be back at 512 words.

## Running

| Target | What it does |
|---|---|
| `make tb-selftest` | builds the model benches and runs `tb/bench/selftest.txt`, the deliberate faults included |
| `make tb-build` | builds `tb_top` with the whole design |
| `make test-tb` | runs every test of `tb/tests/tests.txt`, two at a time |
| `make test-tb TEST=smoke` | runs the named tests only (comma-separated) |
| `make test-tb-standin` | runs the same tests with the lane stand-in (see below) |

Both test targets end with a line `N passed, N failed`, followed by how many failures were
expected. A run fails the target if it fails unexpectedly, if a deliberate fault does not fail
with its stated message, or if a test listed as a known miss passes. Logs are written to
`build/tb/logs/`. You can run a test binary by hand:

```
build/tb/top/tb_top +test=crc_storm +seed=3 +skew_ps=1000 +drift_ppm=200 +board_ps=5500
```

| Plusarg | Default | Meaning |
|---|---|---|
| `+test=` | smoke | test name |
| `+seed=` | 1 | random seed |
| `+skew_ps=` | 800 | largest skew of a receive pair against the forwarded clock |
| `+drift_ppm=` | 200 | swing of the forwarded clock against the oscillator (37 us triangle) |
| `+board_ps=` | 4650 | SDRAM read round trip from the FPGA's clock edge back to its pins |
| `+limit_us=` | 3000 | simulated-time watchdog |
| `+lose_writeback=` | 0 | undo the n-th write-back of channel B in the SDRAM model (test evict_refill_under_reset only), to show that the test sees a lost write |
| `+window_us=` | 100 | progress window of the full-length tests (make full) |
| `+trace_us=` | off | trace a lane of the full-length tests for that long, one line per step |
| `+trace_from_us=`, `+trace_step_ns=`, `+trace_lane=` | 0, 100, 5 | start of the trace after the stream starts, its step, and the lane |
| `+per_frame=` | 16 | descriptors in each frame of test full_latency's stream, which keeps 100 M/s |
| `+hot_depth=`, `+hot_take=`, `+hot_refill_frames=` | 7, 0, 25 | token bucket of the hot bucket in test full_latency: its depth at 20 M/s, bursts of exactly that many (0 sends every whole token), and the frames after which it pauses until it is full |
| `+hot_burst=` | off | bursts of N from a bucket N deep in test full_latency, which with frames of 16 come every ceil(N / 3.2) frames |
| `+limit_burst=` | 7 | burst of the arrival limit that test full_latency holds the hot bucket's arrivals at the pins to |
| `+offer_early=` | 0 | count that many frames sent before the reset as offered during it (test rx_reset_refuses_frames only), to show that the test sees an accepted frame |
| `+burst_releases=` | 9 | sdram resets in the burst of test sdram_reset_burst (0 shows that the test sees a burst that did not happen) |
| `+first_frame_early=` | 0 | check the frame that many before the first one sent after the retrain in test first_cycle_after_reset, to show that the test sees a refused frame |
| `+first_access_ns=` | 1000 | time within which each channel must open a row after its mode register set in test sdram_reset_port_closed |
| `+profile_unsent=` | 0 | leave out the commit of the profile written during the drain in test profile_kept_across_core_reset, to show that the test sees a lost profile |
| `+first_result_cycles=` | 180 | bound on the first result of the missing bucket in test claim_beside_rival_hits |
| `+plant_double_error=` | 0 | flip two bits of one entry in SDRAM behind the model in test reject_beside_fills, to show that the test sees a wrong fill |
| `+profile_writes=` | 20 | profile writes beside the traffic of test profile_write_beside_traffic (0 runs the traffic alone) |
| `+probe_misses=` | 16 | misses that lane 1 must hold 400 us after the core reset in test entries_free_after_core_reset |
| `+reset_case=` | single | what SDRAM goes through in test livelock_after_sdram_reset: pulses, single or init |
| `+drain_case=` | repeats | what precedes the drain in test drain_waits_for_dispatch: repeats or resets |
| `+expiry_case=` | single | what precedes the in-flight flags' expiry in test requests_across_flag_expiry: single (one core reset) or mix (two core resets, an sdram reset and a retrain in an order drawn from the seed) |
| `+expiry_window_ns=` | 5000 | time after a lane's flag expiry within which a completion counts as crossing it in test requests_across_flag_expiry (0 shows that the test sees no crossing) |

## Build time

Each test runs in an initial block of its own in `tb_top.sv`. Verilator makes a coroutine of each
block, and its output split spreads them over several C++ files that compile side by side. A
single case statement over all tests used to make one coroutine into which every test task was
inlined, and the 7.1 MB file that held it took one compiler job most of the build. `TB_JOBS`
(default 4) sets the Verilator threads and compile jobs of the `tb_top` builds.

Both builds below ran `make tb-build`'s Verilator command with `-j 2` on the shared 15-core
machine, one right after the other. The first is commit c9a4b64 and the second the same sources
with only the initial blocks added (commit ac1d468).

| Build | Wall time | CPU time | Largest C++ file | Load average (1 min), mean and peak |
|---|---|---|---|---|
| one case statement (c9a4b64) | 14 min 13 s | 900 s | 7.1 MB | 18.7 and 38.7 |
| initial block per test (ac1d468) | 5 min 7 s | 365 s | 2.2 MB | 18.9 and 25.1 |

The second build kept 1.2 cores busy on average (CPU time over wall time), so more jobs would
shorten it less than in proportion.

The whole list then ran on the new structure at commit f86b253 (`make test-tb TB_JOBS=2`). Every
run gave its listed result, 43 passes and 9 expected failures, in 24 minutes with two runs side
by side (48 minutes of runs). `TB_TEST_JOBS` (default 2) sets how many run side by side. CI
runs them five at a time beside its other steps (`CI_TB_TEST_JOBS` in `mk/ci.mk`), and `make
test-tb` took 622 s of the 11 min 25 s of CI's clean-clone run at dfe95a3.

## Models

The DPU model (`dpu_model.sv`) trains the receive link until the result headers report ready,
then sends frames of descriptors and table commands with sequence numbers. It keeps to the credit
rule on payload words, acknowledges result frames in every header and sends ack-only frames when
it has nothing else to send or the acknowledgement has moved. It deserialises the result link on
the forwarded clock's edges, finds the word alignment on idle words, checks every CRC, takes
numbered frames only in unbroken order, and sets the gap flag for a missing or corrupted frame or a
status frame that names a frame it has not seen. Descriptors in reported drop ranges are counted
as dropped and sent again under new tags. A test can inject CRC errors, lose frames, corrupt
received result frames, send a frame twice or with broken framing, stop the forwarded clock, delay
any pair by whole bits, stall either direction and limit the frame size.

The SDRAM model (`sdram_model.sv`) is a full-size 512 Mbit x32 device with sparse storage. It
fails the test on any of these:

| Check | Rule |
|---|---|
| init | 200 us with CKE high and NOP, precharge all, 8 refreshes, then the mode register |
| mode | mode register 0x032 (burst 4, sequential, CAS latency 3, burst writes) in bank 0 |
| tRCD, tRP, tRAS, tRC, tWR, tRRD, tMRD, tRFC | 3, 3, 6, 8, 2, 2, 2 and 9 cycles, auto precharge included |
| bank | access to a closed bank, activate of an open one, refresh or mode set with a bank busy |
| burst | a burst cut by another access or by a precharge |
| bus | write data while read data is still due |
| dqm | a write beat with only some bytes masked (a fully masked beat is legal) |
| setup, hold | 1.5 ns and 0.8 ns around the SDRAM clock for command pins, and for DQ and DQM on write beats |
| clock | a clock period below 7.5 ns |
| cke | CKE low after initialisation, unless the test announces a power-on reset |
| refresh | refresh debt over 8 intervals of 7.8125 us, or a row not refreshed within 64 ms |
| command | burst terminate |

Read data is valid from tAC (5.4 ns) after the edge before its own edge until tOH (2.7 ns) after
it, shifted by the board round trip, and reads 0xA5A5_5A5A between the two. A DQM change too close
to an edge that masks a read beat is printed but does not fail, because an sdram reset sets DQM
asynchronously and the read it meets is discarded. Beat i of an entry's
burst holds entry bits 32i+31 to 32i. The tests that reset the SDRAM domain raise the refresh debt
limit to the 2.56 ms that the specification allows for the reset and the initialisation together.

The host model (`host_model.sv`) runs QSPI mode 0 at 25 MHz with every phase on four lines. It
tells the reference model about every profile it writes. A test can raise the clock to 50 MHz,
shorten the time from CS# falling to the first edge and the time CS# stays high, cut a transfer
after any clock, and send any command byte. The board's pull-ups sit on the four IO lines and on
irq_n, so a released line reads as one.

The flash model (`flash_model.sv`) is a 128 Mbit SPI NOR part with the command set common to such
parts (read, fast read, status registers 1 and 2, write enable and disable, page program, 4, 32
and 64 KB erase, chip erase and status write). It honours the block protection bits, with status
register 1 at 0x18 as the board is made, so the upper half is protected. A page program wraps
inside its page. Busy times are scaled down to 3 us for a program, 6 us for a 4 KB erase and
12 us for larger erases. It keeps a log of every command that reached its pins. Its flash clock is
taken from the input of the USRMCLK cell, because the clock has no port. It fails the test on any
of these:

| Check | Rule |
|---|---|
| mode | SCLK high when CS# falls |
| CS# high | less than 10 ns after a read or 50 ns after a program, erase or status write |
| WP#, HOLD# | either low during a command |
| read clock | a period below 20 ns during a 0x03 read |
| busy | any opcode other than a status read while a program or erase runs |

These limits are those of common 128 Mbit parts and are assumed, because the board's part is not
fixed.

## Checking

The checker (`tb_checker.cpp`) keeps a record per tag. An operation is sent when its frame is
built, enters a lane when the lane's trace port shows it, and is then applied to the reference
model, which gives its expected result. The rules are:

* every tag is answered exactly once, or falls in a reported drop range and never enters a lane,
* a result is compared as a whole word, and a table read's four data words as well,
* an operation enters the lane that the bucket hash names, with the fields it was sent with,
* each lane's timestamps rise,
* status dropped fails the test, except while a test expects a forced core reset. Every
  operation that a lane holds may then be answered with its tag, its kind, color red, status
  dropped and, for a read, four zero words. Words that wait in the receive FIFO meet the table
  marked invalid after it and are answered with table error,
* a command with a reserved opcode never enters a lane and is answered as table write done with
  status table error and color red.

Sweep visits from the trace ports are applied to the model without a result. A bulk
initialisation writes through the sweep port, and its writes show on the trace port as table
writes with tag 0, which the DPU model never uses. The testbench gives each of them to the model as
the entry it writes, without a result.

## Start-up

Every test pulls the reset pin for 1 us and releases it, reads the ID register from the first
transfer on, and waits for the link to be ready and both SDRAM channels to be initialised. It then
stores four profiles and marks the table valid with CONTROL bit 5, and waits for STATUS bit 6. The
SDRAM models start all zero, and an all-zero entry is a valid codeword with zero tokens, profile 0
and last visit 0, which is also the reference model's default entry. No test runs a bulk
initialisation of the whole table (0.4 s of simulated time), and no test forces a register or
any other state of the design. Until the table is marked valid, the checker expects every
operation to be answered with table error without entering a lane. A test that pulls the reset pin
again goes through the same steps.

## Tests

| Test | Covers |
|---|---|
| smoke | table writes and 300 descriptors over all lanes, then lone hits, with the miss and hit latency bounds |
| short_frames | frames of one or two payload words with idle words between them |
| stalls | transmit stall, ignored results, and a stall past the 20 us acknowledgement time-out |
| crc_errors | four bad frames and one lost frame, below the retrain threshold |
| crc_storm | 24 bad frames, retrain and recovery within 1 ms |
| result_frame_corruption | six corrupted result frames, resent |
| lost_forwarded_clock | the clock stops for 5 us with accepted descriptors queued |
| malformed_frames | a reserved frame type, an odd command word count and repeated frames |
| sdram_reset_mid_traffic | an sdram reset with fills and write-backs in flight |
| sdram_reset_burst | nine sdram resets in a row as fast as the host port allows, with misses and write-backs in flight, so that the three-bit epoch wraps |
| tx_reset_mid_traffic | a tx reset with results in flight |
| first_cycle_after_reset | work waiting at the port when each of the rx, sdram and tx resets ends, and the first frame sent after the retrain taken |
| power_on_reset_mid_traffic | the reset pin in traffic, open operations dropped and resent, the model reloaded from SDRAM |
| set_thrash_parked | eight buckets in one four-way set, with parked operations |
| hot_bucket_miss | a hot bucket that keeps losing its way to six rivals |
| commands_under_backpressure | writes, reads and descriptors on two buckets while results are held back |
| table_write_then_descriptor | descriptors and reads right behind table writes |
| ecc_single_double | entries with one and two flipped bits placed in SDRAM, then a clearing write |
| lane_alias | buckets that differ only in their lane, evicted by rivals and read back |
| reserved_commands | commands with a reserved opcode among writes, reads and descriptors |
| evict_refill_under_reset | seven buckets of one set evicted and refilled across an sdram reset, then read back from SDRAM |
| sweep_coverage | sweep visits reach the lanes |
| long_outage_sweep | sweep visits keep their rate while the result path is stopped for 400 us |
| poison_plus_single_error | a poisoned entry written back as the mark, then one more bit error in SDRAM |
| result_rate_full_load | 100 M descriptors/s on cached buckets, with the result rate and the hit bound |
| qspi_reset_edges | register transfers at 50 MHz with CS# high for 20 ns, cut after every clock, other command bytes, and the first edge 2 ns after CS# falls |
| rx_reset_refuses_frames | frames offered while the receiver retrains and after the forwarded clock returns are reported dropped |
| tx_reset_port_closed | only idle words and the forwarded clock leave during a tx reset, and results leave right after it |
| sdram_reset_port_closed | no SDRAM command during an sdram reset, no read or write until the mode register is set again, hits meanwhile, and a row opened within 1 us of each mode register set for the misses that waited |
| register_map | reset values after the reset pin, RW, RO, WO and pulse bits, unmapped addresses, bursts, and the core cycle counter against time and the lane timestamps |
| interrupt_sources | each interrupt source, IRQ_ENABLE and irq_n, and clearing by writing ones |
| table_invalid_until_marked | a whole-table initialisation clearing the valid bit, then operations on an invalid table answered with table error without SDRAM traffic |
| bulk_init_range | an initialisation of 4,096 buckets wrapping past the last bucket, intake held during it, defaults read back and neighbours unchanged |
| statistics_counters | every counter against the DPU model's and the lanes' own counts, phase by phase, the peaks and the sweep position, with two results in one core cycle |
| flash_update | erase, program and read back of the primary image, refused writes into the golden image and jump page, refused opcodes and an unprotected flash |
| core_reset_mid_traffic | a host core reset in traffic: STATUS bit 8 in the next read, intake closed, every touched entry in SDRAM when core_rst rises, no drop, bit 9 and IRQ bit 2 clear, TIME running on, traffic after it |
| core_reset_forced_drain | a core reset with the sdram reset held and misses open: nothing dropped for 0.9 ms, then drops in the exact form, STATUS bit 9, IRQ bit 2 and irq_n, the table invalid, the model reloaded from SDRAM |
| core_reset_emptied_buckets | buckets emptied just before a core reset and metered right after it must answer red, with TIME and each lane's timestamp keeping pace with time |
| core_reset_sweep_coverage | SWEEP_INDEX goes on from where it was, every bucket between two reads of it is visited, and the longest pause fits in the half wrap beside a pass |
| core_reset_first_cycle | no word taken from the receive FIFO while the lanes drain, the first word offered after the reset taken, a register read and write during the reset and a write in its first cycle |
| stale_fill_after_forced_drain | fills sent again after an sdram reset that ends 0.9 ms into a core reset request complete after the forced drain, while 20 new buckets of the lane miss, and install nothing |
| entries_free_after_core_reset | more fills than channel A's request FIFO takes wait in the lanes at a forced drain, and 400 us after the core reset lane 1 holds 16 misses again |
| profile_kept_across_core_reset | profiles written right before a core reset request and during the drain's walk are used after the reset |
| forced_drain_counts | no miss or park counted while its fill is held, operations dropped by a forced drain counted in DROPPED only, and counting after the reset |
| replay_chain_spacing | a chain of 60 replays with arrivals at 20 M/s on its bucket: results at most three cycles apart in a long chain, three apart while parks come at most 7 cycles apart, two apart with no park for 40 cycles, and the wait from the lane's input to FT |
| wait_for_way_keeps_intake | a miss on a set whose four ways are held by rivals' fills waits for a way, and hits on other buckets of the lane are answered meanwhile |
| claim_beside_rival_hits | a missing bucket at 20 M/s beside four cached rivals hitting at 12 M/s each, its first result within 2 us of its entry |
| reject_beside_fills | forty buckets of one lane miss at once in six rounds, so misses are rejected while fills return |
| profile_write_beside_traffic | twenty writes of an unused profile beside traffic at the full rate on other profiles |
| rx_reset_after_commit | the forwarded clock stopped for 2 us at each edge from 30 to 62 ns after the CRC word of a frame of eight descriptors, which must be answered or reported dropped, with taken caught up and the next frame answered on its own |
| retrain_after_commit | the same checks for retrain requests timed to land on the edge after a frame's acceptance, until two have, and for error storms right behind a frame |
| train_late_pair | training with pair 15 four bits late at three data phases, ready within 1 ms of the clock's return |
| train_later_pair | training with pair 15 8, 9, 11 and 12 bits late |
| train_two_late_pairs | training with pair 14 four bits and pair 15 eight bits late |
| por_with_clock_stopped | the reset pin pulsed while the forwarded clock is stopped, on an idle link and just after an acceptance, then RX_RETRAINS at 1 and nothing from before the reset released |
| qspi_read_under_por | a STATUS read with the reset pin held low, after a VERSION read, leaves IO released or reads zero |
| livelock_after_sdram_reset | traffic at 30 M/s on spread buckets and on five crowded sets of lanes 6 and 7 across two short sdram resets, one sdram reset, or an sdram reset followed by a range initialisation, and every operation answered within 200 us of the end of the traffic |
| table_valid_under_traffic | CONTROL bit 5 written after the reset pin with descriptors and table writes arriving at 100 M/s, every operation sent after the write acted metered, and table errors only before it |
| drain_waits_for_dispatch | core reset requests at 40 M/s with a lane's input full, repeated while the drain runs or right after a tx and an sdram reset, and the lanes asked to drain only with the dispatcher empty |
| por_release_on_clock_edges | the reset pin released at ten phases, and power-on reset released within 1 ns after an edge of each register group's own clock |
| rx_reset_on_edges | the forwarded clock stopped right after a frame's acceptance and back every 5 ns from 110 ns before the detected loss to 20 ns after it, with rx_rst rising within 1 ns after an rx_clk edge whenever rx_clk has had an edge in the last 50 ns, each frame answered or reported dropped and the link ready again |
| requests_across_flag_expiry | descriptors, table writes and reads at 25 M/s, about nine in ten missing, across one core reset or across two core resets, an sdram reset and a retrain, then for 400 us, with fills and write-backs in flight when the lanes' in-flight flags expire 364 us after the last core reset and each of them completing normally |

## Reset coverage

Each clock domain must be reset alone in traffic, must take an access in the first cycle after its
reset ends, and must refuse a transfer while the logic behind its port is in reset. These tests
cover the three checks:

| Domain | Reset alone in traffic | Access in the first cycle after | Transfer refused in reset |
|---|---|---|---|
| rx | rx_reset_refuses_frames (retrain request and lost clock), crc_storm, lost_forwarded_clock | first_cycle_after_reset (the first frame sent after the retrain is taken) | rx_reset_refuses_frames |
| tx | tx_reset_mid_traffic | tx_reset_port_closed (results within 5 us of the release), first_cycle_after_reset | tx_reset_port_closed |
| sdram | sdram_reset_mid_traffic, evict_refill_under_reset, sdram_reset_burst | sdram_reset_port_closed (a row opened within 1 us of each mode register set) | sdram_reset_port_closed |
| core | core_reset_mid_traffic, core_reset_forced_drain | core_reset_first_cycle | core_reset_first_cycle |
| qspi | qspi_reset_edges (transfers cut after every clock) | qspi_reset_edges (the transfer right after CS# rises, 20 ns later) | qspi_reset_edges (a cut word is discarded, and no port closes) |

The qspi domain's reset is CS# high, so its traffic is the register transfers themselves and
nothing can be offered to it while it is in reset.

## Model benches

`tb/bench/` holds benches that test the models before and besides the design. The DPU model runs
against a behavioural far end of both links (`link_responder.sv`) through every error case. The
SDRAM model runs a scripted command sequence once cleanly and once per check with one deliberate
violation. The host model runs against the register port, and the SDRAM channel runs against the
SDRAM model. Each of their checks is seen to fail in `selftest.txt`.

The lane stand-in (`lane_standin.sv`) answers every operation from the reference model and never
uses SDRAM. It lets the link, dispatch, merge and result paths run the whole test list while the
lane is missing, and its results say nothing about the lanes or the SDRAM traffic.

The primitive models come from `tb/sim_models`. Where a model is not there yet, the build takes a
stand-in instead: the I/O cells of the SDRAM channel's own bench, and `ecp5_pll_standin.sv` and
`ecp5_usrmclk_standin.sv` here. The PLL stand-in derives its outputs from a 25 MHz reference
without following the oscillator, and LOCK rises after 5 us.

## Release runs

Three more runs check the design for a release. They are part of `make full` and are defined in
`mk/release.mk`.

| Target | What it does |
|---|---|
| `make netlist-smoke` | synthesizes the whole image with `flow/synth.ys` and runs test smoke on the flattened netlist in Verilator |
| `make fourstate` | runs the design from power-on in Icarus and fails on any X or Z on an output port or a control signal after reset |
| `make fourstate-mutant` | runs the four-state bench on a copy whose result-merge output valid has lost its reset, and passes only if that run fails with an output port unknown |

The netlist run uses the same `tb_top.sv` and tests as the RTL run. Synthesis flattens the design,
so the signals that the testbench reads through the hierarchy (trace ports, occupancy levels, hit,
miss and park strobes, write-back slots, SDRAM epochs and the merge handshake) get the Yosys `keep`
attribute. `tb/netlist/make_shim.py` then wraps the netlist in a `policer_top` that offers them,
and the USRMCLK input, under their RTL names. Before Verilator reads the netlist, Yosys inlines
LUT4, TRELLIS_FF, CCU2C and TRELLIS_DPR16X4 from its own ECP5 models, so that Verilator sees
assignments and always blocks rather than one instance per cell. DP16KD, MULT18X18D, TRELLIS_IO
and the Yosys tristate gate come from `tb/netlist/`, because the library has no behavioural DP16KD
or MULT18X18D and its TRELLIS_IO does not compile in Verilator. The I/O cells and the PLL use the
testbench's models, as in the RTL run.

The netlist run does not check:

* timing, because the simulation has zero delay,
* the netlist of `make synth`, because the kept signals keep trace logic that the image drops and
  can change how the rest is optimised,
* any test other than smoke,
* registers without a reset, because Verilator has two states and the Yosys flip-flop model starts
  at its reset value,
* the DP16KD and MULT18X18D models themselves, which cover only what Yosys maps to (18, 9 and
  36 bits without output registers, products without registers).

The four-state run reads the RTL through Yosys (`read_slang` and `proc`, no optimisation) and
writes it as plain Verilog, because Icarus cannot read the design's SystemVerilog. Every register
without a reset starts at X. The bench pulls the reset pin for 1 us, raises CS# from X at 100 ns,
starts the forwarded clock with the training pattern at 3 us and reads register 0 over QSPI at
20 us. Once the core, sdram and tx resets are all released, it samples every output port and every
control signal outside the receive link every 5 ns, and the receive link's own signals once the rx
reset is released. `tb/fourstate/prepare.py` lists the control signals from the elaborated design
as the nets whose names end in valid, ready, state, rst, reset, busy, pending, locked, started,
training, full, empty, stop, done or a one-bit first. A bidirectional pin may float but must never
be X.

The four-state run does not check other signals, an X shorter than 5 ns, a domain reset after
power-on, or any traffic beyond link training and one register read. A mux whose select is X gives
X in the elaborated design where the RTL's `if` would take one branch, so the run is more
pessimistic than an RTL simulation.

## Limits

* Per-bucket order and timestamps are checked against the lane entry that the trace port reports,
  so an error between the receive FIFO and lane entry that keeps tags and fields intact is not seen.
* The DPU model aligns all result pairs on one bit phase, so a skew between result pairs is not
  tolerated by the model.
* Profile changes during traffic are not checked for the operations that use the changed profile,
  because the model takes a profile at the moment the host write ends. Test
  profile_write_beside_traffic checks only the operations of the other profiles.
* The lane rule tests (stale_fill_after_forced_drain to profile_write_beside_traffic) watch one
  lane's input, result, request and completion ports through the hierarchy. The netlist build
  leaves these probes out, so those tests fail there.
* The rx, tx and sdram reset tests see reset release only from the outside, so "first cycle after
  reset" means that work is already waiting at the port when the reset ends. The core reset tests
  watch `core_rst`, `rd_valid` and `rd_pop` at the top of the design instead. The netlist run keeps
  none of them, so it builds with `TB_NETLIST` defined, leaves those probes out, and the core reset
  tests fail there.
* Tests rx_reset_after_commit and retrain_after_commit find the edge on which the rx reset rises,
  and the acceptances of frames, from the receive link's statistics outputs through the hierarchy.
  The netlist build leaves these probes out, so retrain_after_commit fails there.
* Test drain_waits_for_dispatch reads the drain's flags and the dispatcher's count of held pairs
  through the hierarchy, and test por_release_on_clock_edges reads the asynchronous reset input
  and the clock of each register group whose reset power-on reset asserts. The netlist build
  leaves both out, so these tests fail there. The list of register groups is written by hand, so a
  new group must be added to it. The reset synchronisers, the last register of the core, rx and tx
  domain resets, the por logic on osc_25m and the QSPI port's SCLK toggles take por directly by
  design and are not watched.
* Test rx_reset_on_edges reads rx_clk, rx_rst, the acceptance outputs and the link state inside
  the receive link through the hierarchy. The netlist build leaves these probes out, so the test
  fails there. It runs with zero delays and checks on which edge rx_rst rises, not the routed delay
  of the reset net.
* Test requests_across_flag_expiry counts the completions that cross each lane's flag expiry from
  the lane's expiry counter, in-flight flags and completion port through the hierarchy. The
  netlist build leaves this probe out, so the test fails there.
* Test por_release_on_clock_edges runs with zero delays, so it checks on which clock each release
  happens and not the routed delay of the reset nets.
* The golden image's boot and the fallback to it are not modelled. The flash tests check the
  host port's window and the flash pins only.
* irq_n is read through a pull-up, so a pin driven high would look the same as a released one.
* The core cycle counter never reaches the carry out of its low word in a test (47.7 s), so the
  coherence of TIME and of the 64-bit counters across that carry is not exercised. Their high
  words read zero throughout.
* Statistics snapshots are taken with the DPU model stopped, but sweep visits go on, so the hit,
  miss and park counts and the SDRAM reads are compared within the visits made while the
  counters were being read.
