# Requests across the in-flight flag expiry

Each meter lane keeps an in-flight flag for every miss-table entry and write-back slot, and clears
the flags 2^15 core cycles (364 us) after a core reset ends, for requests that the reset cut off.
At 7784a36 that expiry cleared every flag at once. A fill sent after the reset and still in flight
at that moment then completed against a clear flag, and the lane's simulation check stopped the
run. Commit 2da0c45 clears only the flags of free entries and slots (Policer specification,
section Requests in flight). No test had run traffic across the expiry, so the fault was not seen
in the test list.

Test `requests_across_flag_expiry` sends descriptors, table writes and table reads at 25 M/s on
buckets drawn at random from 32 buckets in each of 16 random sets of every lane, so that about
nine in ten miss. It requests a core reset 10 to 30 us into the traffic, checks that the drain
completes without being forced (STATUS bit 8 clear, bit 9 clear, bit 6 set), and keeps the
traffic going for 400 us after the reset ends. The read-back at the end and the checker compare
every answer and every touched entry with the reference model. `+expiry_case=mix` makes two core
resets, the second requested about 6 us after the first ends, and places an sdram reset and a
retrain of the receive link by the seed: before the first reset, in either drain, between the two
resets or after the second. A probe notes the busy entries and slots whose flags are set in each
lane's expiry cycle and counts the completions of the current epoch that clear them in the next
5 us. The test fails with "no request crossed the flag expiry" if there are none in the whole
design. It reads the lanes' internal names, so it does not run on the synthesized netlist.

## Runs

Before is the branch commit ae0dee4 (7784a36 with the test). After is 190cf83, the same branch
with main merged up to 8e9c321, which brings 2da0c45. Both binaries were built with
`make tb-build TB_JOBS=6`, and the runs used `tb/run_tests.py` with six runs side by side on the
shared 15-core machine. The wall time is the runner's figure for each run. The mix column gives
the slots of the sdram reset and the retrain (0 before the first reset, 1 in its drain, 2 between
the resets, 3 in the second drain, 4 after it).

| Commit | Case | Seed | Mix | Outcome | Message or crossings | Wall time |
|---|---|---|---|---|---|---|
| ae0dee4 | single | 1 | | fail | 612,878 ns, lane 4, completion of fill 1 | 38.9 s |
| ae0dee4 | single | 2 | | fail | 611,544 ns, lane 5, completion of fill 10 | 40.5 s |
| ae0dee4 | single | 3 | | fail | 616,911 ns, lane 7, completion of fill 0 | 42.3 s |
| ae0dee4 | single | 4 | | fail | 607,633 ns, lane 6, completion of fill 4 | 43.2 s |
| ae0dee4 | mix | 1 | 0, 0 | fail | 849,167 ns, lane 5, completion of fill 0 | 60.8 s |
| ae0dee4 | mix | 2 | 2, 0 | fail | 828,678 ns, lane 2, completion of fill 1 | 53.5 s |
| ae0dee4 | mix | 3 | 4, 1 | fail | 633,722 ns, lane 3, completion of fill 0 | 43.5 s |
| ae0dee4 | mix | 4 | 2, 1 | fail | 825,411 ns, lane 6, completion of fill 2 | 55.0 s |
| ae0dee4 | single, window 0 | 1 | | fail | 612,878 ns, lane 4, completion of fill 1, before the test's own check | 41.2 s |
| 190cf83 | single | 1 | | pass | 26 crossings | 76.5 s |
| 190cf83 | single | 2 | | pass | 46 crossings | 71.2 s |
| 190cf83 | single | 3 | | pass | 28 crossings | 70.4 s |
| 190cf83 | single | 4 | | pass | 38 crossings | 80.9 s |
| 190cf83 | mix | 1 | 0, 0 | pass | 22 crossings | 84.2 s |
| 190cf83 | mix | 2 | 2, 0 | pass | 38 crossings | 91.1 s |
| 190cf83 | mix | 3 | 4, 1 | pass | 96 crossings | 63.1 s |
| 190cf83 | mix | 4 | 2, 1 | pass | 40 crossings | 78.8 s |
| 190cf83 | single, window 0 | 1 | | fail as listed | no request crossed the flag expiry | 63.4 s |

Every failure at ae0dee4 has this form (seed 2 of the single case):

```
[611544444] %Error: meter_lane.sv:2114: Assertion failed in tb_top.dut.u_core.g_lane[5].u_lane: completion of fill 10, which is not in flight
%Error: rtl/lane/meter_lane.sv:2114: Verilog $stop
```

The same seed at 190cf83 reports every lane's expiry 364.1 us after its core reset ended, and
each request noted in the expiry cycle completed within the window:

```
lane 2: 1 expiries, the last 364.1 us after its core reset ended, 15 requests open, 8 fill and 7 write completions within 5000 ns
46 requests crossed the flag expiry
1191 hits and 9636 misses in the lanes during the traffic
checker: requests_across_flag_expiry sent 14533, entered 14533, answered 14533, dropped 0 (0 by status), sweeps 402
PASS requests_across_flag_expiry (0 errors, 1076050 ns)
```

The list keeps seed 2 of the single case, seed 3 of the mix, whose sdram reset after the last core
reset moves the flags to a new epoch while the expiry count runs, and the zero window on seed 1.
A passing run ends at about 1.1 ms of simulated time in the single case and 1.0 to 1.3 ms in the
mix, and the final read of about 3,800 touched buckets takes about 0.4 ms of it. The whole of
`tb/tests/tests.txt` then ran once at 190cf83 with `--jobs 6`: 86 runs, 76 passed and 10 failed,
every failure one of the listed deliberate faults, in 10 min 17 s. The three new runs took 65.0,
75.0 and 67.8 s there.

## Not checked

Only seeds 1 to 4 of each case were run. The mix seeds place the sdram reset before the first
reset, between the two and after the second, and the retrain before the first reset and in the
first drain. No run placed either of them in the second drain.

The old rule also lost a request sent in the expiry cycle, and it cleared write-back flags as well
as fill flags. A write completion that finds its slot busy passes the lane's check at 7784a36, so
the write-backs that crossed the expiry do not show there, and the before runs fail on fills only.
No run was checked for a send in the expiry cycle.

The test makes no forced drain, so it does not hold a request of before the reset in a channel up
to the expiry, which is the case the expiry exists for (test entries_free_after_core_reset keeps
that). It does not check result latency, and at this miss ratio the DPU runs at its credit limit
of 512 words.

The STATUS read that ends the wait for the core reset read 0x0000_0000 in three runs on each
commit (seeds 2 and 4 of the single case, the first reset of mix seed 3). The read landed in the
reset and returned the word that the port had captured last, which after a STATUS read is
CONTROL. The test first read STATUS once more itself before it checked bits 8, 9 and 6. The
shared wait for the end of a core reset (`wait_core_reset_end`) now makes that second read, so
every core reset test checks a STATUS word read after the reset. The whole test list passed with
it (76 passed and the 10 deliberate faults failed as intended, `tb/run_tests.py` with ten jobs,
6 min 28 s).
