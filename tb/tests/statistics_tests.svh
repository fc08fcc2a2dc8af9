// Statistics counters

localparam int COUNTERS = 22;

localparam logic [15:0] COUNTER_ADDRESS [COUNTERS] = '{
  RX_FRAMES, RX_DESCRIPTORS, RX_COMMANDS, RX_CRC_ERRORS, RX_FRAMING_ERRORS, RX_NO_ROOM, RX_DUPLICATES,
  RX_RETRAINS, RX_CLOCK_LOSSES, RX_ERROR_STORMS, TX_RESULTS, TX_FRAMES, TX_DROP_RANGES, TX_RESENT_FRAMES,
  TX_ACK_TIMEOUTS, HITS, MISSES, PARKED, ECC_CORRECTED, ECC_UNCORRECTABLE, TABLE_ERRORS, DROPPED};

localparam string COUNTER_NAME [COUNTERS] = '{
  "RX_FRAMES", "RX_DESCRIPTORS", "RX_COMMANDS", "RX_CRC_ERRORS", "RX_FRAMING_ERRORS", "RX_NO_ROOM",
  "RX_DUPLICATES", "RX_RETRAINS", "RX_CLOCK_LOSSES", "RX_ERROR_STORMS", "TX_RESULTS", "TX_FRAMES",
  "TX_DROP_RANGES", "TX_RESENT_FRAMES", "TX_ACK_TIMEOUTS", "HITS", "MISSES", "PARKED", "ECC_CORRECTED",
  "ECC_UNCORRECTABLE", "TABLE_ERRORS", "DROPPED"};

// what the testbench saw, at the moment of a snapshot
typedef struct {
  longint counter [COUNTERS];
  longint frames, frames_dropped, descriptors, descriptors_dropped, command_words, commands_dropped;
  longint results, table_errors, newest_frame, drop_ranges, good_frames, status_frames, bad_frames;
  longint entries_low, entries_high, fills_low, fills_high, crc_sent, double_results;
} snapshot_t;

// Read every counter in three bursts, each counter's low word before its high word.
task automatic read_counters(output longint values [COUNTERS]);
  logic [31:0] words [$], all [bit [15:0]];
  u_host.read_words(16'h0100, 20, words);
  foreach (words[i]) all[16'h0100 + i] = words[i];
  u_host.read_words(16'h0120, 10, words);
  foreach (words[i]) all[16'h0120 + i] = words[i];
  u_host.read_words(16'h0140, 14, words);
  foreach (words[i]) all[16'h0140 + i] = words[i];
  for (int i = 0; i < COUNTERS; i++) values[i] = {all[COUNTER_ADDRESS[i] + 1], all[COUNTER_ADDRESS[i]]};
endtask

// Stop the DPU model after its last ack has gone out, so that no frame moves while the counters
// are read. The interface makes every counter exact 1 us after the traffic stops. Sweep visits
// go on, so the lane entries and SDRAM reads are taken before and after the counters are read.
task automatic take_snapshot(output snapshot_t snapshot);
  wait_drained("before a snapshot");
  #(3us);
  u_dpu.stall_words = 1 << 30;
  #(2us);
  snapshot.entries_low = lane_entries;
  snapshot.fills_low = u_sdram_a.reads + u_sdram_b.reads;
  read_counters(snapshot.counter);
  snapshot.entries_high = lane_entries;
  snapshot.fills_high = u_sdram_a.reads + u_sdram_b.reads;
  snapshot.frames = u_dpu.frames_sent;
  snapshot.frames_dropped = u_dpu.frames_reported_dropped;
  snapshot.descriptors = u_dpu.descriptors_sent;
  snapshot.descriptors_dropped = u_dpu.descriptors_dropped;
  snapshot.command_words = u_dpu.commands_sent;
  snapshot.commands_dropped = u_dpu.commands_dropped;
  snapshot.results = u_dpu.results_seen;
  snapshot.table_errors = u_dpu.results_table_error;
  snapshot.newest_frame = u_dpu.newest_result_seq;
  snapshot.drop_ranges = u_dpu.drop_reports;
  snapshot.good_frames = u_dpu.result_frames_good;
  snapshot.status_frames = u_dpu.status_frames;
  snapshot.bad_frames = u_dpu.result_frames_bad;
  snapshot.crc_sent = u_dpu.crc_errors_sent;
  snapshot.double_results = double_results;
  u_dpu.stall_words = 0;
endtask

// Compare one phase's counter increments with the testbench's counts. A value of -1 in expected
// means the counter is checked by the phase itself.
function automatic void check_counters(input string phase, input snapshot_t older, input snapshot_t newer,
                                       input longint expected [COUNTERS]);
  string line;
  line = "";
  for (int i = 0; i < COUNTERS; i++) begin
    longint delta;
    delta = newer.counter[i] - older.counter[i];
    line = {line, $sformatf(" %s %0d", COUNTER_NAME[i], delta)};
    if (expected[i] >= 0)
      check(delta == expected[i], $sformatf("%s: %s rose by %0d, expected %0d", phase, COUNTER_NAME[i], delta,
                                            expected[i]));
  end
  progress($sformatf("%s:%s", phase, line));
endfunction

// The increments that follow from the DPU model's and the lanes' own counts. Every new operation
// in a lane has one fate (hit, miss or park), and every miss reads SDRAM once.
function automatic void expected_from_traffic(input snapshot_t older, input snapshot_t newer, input int reads,
                                              output longint expected [COUNTERS]);
  for (int i = 0; i < COUNTERS; i++) expected[i] = 0;
  expected[0] = (newer.frames - older.frames) - (newer.frames_dropped - older.frames_dropped);
  expected[1] = (newer.descriptors - older.descriptors) - (newer.descriptors_dropped - older.descriptors_dropped);
  expected[2] = (newer.command_words - older.command_words) / 2 - (newer.commands_dropped - older.commands_dropped);
  expected[10] = (newer.results - older.results) + 4 * reads;
  expected[11] = longint'(16'(newer.newest_frame - older.newest_frame));
  expected[12] = newer.drop_ranges - older.drop_ranges;
  expected[15] = -1;
  expected[16] = -1;
  expected[17] = -1;
  expected[20] = newer.table_errors - older.table_errors;
endfunction

function automatic void check_fates(input string phase, input snapshot_t older, input snapshot_t newer);
  longint fates, misses, least, most;
  fates = 0;
  for (int i = 15; i <= 17; i++) fates += newer.counter[i] - older.counter[i];
  least = newer.entries_low - older.entries_high;
  most = newer.entries_high - older.entries_low;
  check(fates >= least && fates <= most,
        $sformatf("%s: HITS, MISSES and PARKED rose by %0d for %0d to %0d lane entries", phase, fates, least, most));
  misses = newer.counter[16] - older.counter[16];
  least = newer.fills_low - older.fills_high;
  most = newer.fills_high - older.fills_low;
  check(misses >= least && misses <= most,
        $sformatf("%s: MISSES rose by %0d for %0d to %0d SDRAM reads", phase, misses, least, most));
endfunction

task automatic test_statistics_counters();
  snapshot_t    start, previous, now;
  longint       expected [COUNTERS];
  int           buckets [$], hot [$], warm [$], ecc [$];
  int           reads, words [4];
  logic [127:0] entry;
  logic [31:0]  value, peaks [$];
  bit           ok;

  spread_buckets(buckets, 4, 33000);
  take_snapshot(start);
  previous = start;

  // clean traffic of every kind, profile 3 giving table errors
  reads = 0;
  send_writes(buckets[0:15]);
  send_random(300, buckets);
  foreach (buckets[i]) if (i % 4 == 0) begin
    u_dpu.push_read(buckets[i]);
    reads++;
  end
  for (int i = 0; i < 4; i++) u_dpu.push_reserved_command(buckets[i]);
  send_random(100, buckets);
  take_snapshot(now);
  expected_from_traffic(previous, now, reads, expected);
  check_counters("clean traffic", previous, now, expected);
  check_fates("clean traffic", previous, now);
  previous = now;

  // receive and result link errors, below the retrain threshold
  u_dpu.crc_errors_to_send = 2;
  send_random(150, buckets);
  #(2us);
  u_dpu.frames_to_lose = 1;
  send_random(100, buckets);
  wait_drained("crc errors");
  u_dpu.next_frame_fault = "reserved_type";
  send_random(100, buckets);
  wait_drained("reserved type");
  u_dpu.frames_to_repeat = 2;
  send_random(100, buckets);
  wait_drained("repeated frames");
  u_dpu.results_to_corrupt = 1;
  send_random(200, buckets);
  take_snapshot(now);
  expected_from_traffic(previous, now, 0, expected);
  expected[3] = 2;
  expected[4] = 1;
  expected[6] = 2;
  expected[13] = (now.good_frames - previous.good_frames) - (now.status_frames - previous.status_frames) +
                 (now.bad_frames - previous.bad_frames) - expected[11];
  check_counters("link errors", previous, now, expected);
  check_fates("link errors", previous, now);
  previous = now;

  // one resend started by the ack timeout
  u_dpu.stall_receive(25us);
  send_random(300, buckets);
  #(26us);
  take_snapshot(now);
  expected_from_traffic(previous, now, 0, expected);
  expected[13] = -1;
  expected[14] = 1;
  check_counters("ack timeout", previous, now, expected);
  check(now.counter[13] > previous.counter[13], "ack timeout: no frame was sent again");
  previous = now;

  // a retrain request, a lost forwarded clock and an error storm each start a training
  write_control(CONTROL_RETRAIN);
  wait_retrained("retrain request");
  send_random(100, buckets);
  #(3us);
  u_dpu.stop_clock(3us);
  u_dpu.wait_ready(1ms, ok);
  check(ok, "no ready after the clock loss");
  send_random(100, buckets);
  wait_drained("clock loss");
  u_dpu.crc_errors_to_send = 24;
  send_random(400, buckets);
  wait_retrained("error storm");
  take_snapshot(now);
  expected_from_traffic(previous, now, 0, expected);
  expected[3] = -1;
  expected[4] = -1;
  expected[7] = 3;
  expected[8] = 1;
  expected[9] = 1;
  expected[13] = -1;
  expected[14] = -1;
  check_counters("trainings", previous, now, expected);
  check(now.counter[3] - previous.counter[3] >= 17 && now.counter[3] - previous.counter[3] <= 24,
        $sformatf("trainings: RX_CRC_ERRORS rose by %0d for 24 bad frames and a storm",
                  now.counter[3] - previous.counter[3]));
  previous = now;

  // entries with one and two bit errors placed in SDRAM
  for (int lane = 0; lane < 6; lane++) lane_buckets(ecc, lane, 1, 34000);
  foreach (ecc[i]) begin
    int index;
    tbc_preload(ecc[i], longint'(2000) << 16, longint'(4000) << 16, 0, 0);
    tbc_encode(ecc[i], words[0], words[1], words[2], words[3]);
    entry = {words[3], words[2], words[1], words[0]};
    entry[7 * i + 3] = ~entry[7 * i + 3];
    if (i >= 4) entry[100 - i] = ~entry[100 - i];
    tbc_resync(ecc[i], int'(entry[31:0]), int'(entry[63:32]), int'(entry[95:64]), int'(entry[127:96]));
    index = tbc_entry_index_of(ecc[i]);
    if (lane_of(ecc[i]) >= 4) u_sdram_b.backdoor_write_entry(index, entry);
    else u_sdram_a.backdoor_write_entry(index, entry);
  end
  foreach (ecc[i]) repeat (2) u_dpu.push_descriptor(ecc[i], 500, 0);
  take_snapshot(now);
  expected_from_traffic(previous, now, 0, expected);
  expected[18] = 4;
  expected[19] = 2;
  check_counters("ECC", previous, now, expected);
  check_fates("ECC", previous, now);
  previous = now;

  // full rate on cached buckets, so the result path hands over two results in one core cycle
  spread_buckets(warm, 8, 35000);
  foreach (warm[i]) u_dpu.push_descriptor(warm[i], 64, 0);
  take_snapshot(previous);
  for (int burst = 0; burst < 200; burst++) begin
    for (int k = 0; k < 16; k++) u_dpu.push_descriptor(bucket_in_turn(warm, 8, 16 * burst + k), 64, 0);
    #(160ns);
  end
  take_snapshot(now);
  expected_from_traffic(previous, now, 0, expected);
  check_counters("full rate", previous, now, expected);
  check_fates("full rate", previous, now);
  progress($sformatf("full rate: %0d core cycles handed over two results", now.double_results - previous.double_results));
  check(now.double_results > previous.double_results, "full rate: no core cycle handed over two results");
  previous = now;

  // peaks of one hot bucket in lane 3 and three new buckets in lane 4
  u_host.read_words(REG_PARK_PEAK, 16, peaks);
  for (int i = 0; i < 8; i++) begin
    park_max[i] = 0;
    miss_max[i] = 0;
  end
  lane_buckets(hot, 3, 1, 36000);
  lane_buckets(hot, 4, 3, 36000);
  repeat (40) u_dpu.push_descriptor(hot[0], 64, 0);
  for (int i = 1; i < 4; i++) repeat (6) u_dpu.push_descriptor(hot[i], 64, 0);
  take_snapshot(now);
  progress($sformatf("peaks seen: park lane 3 %0d, lane 4 %0d, miss lane 3 %0d, lane 4 %0d", park_max[3],
                     park_max[4], miss_max[3], miss_max[4]));
  u_host.read(REG_PARK_PEAK + 3, value);
  check(value == park_max[3], $sformatf("PARK_PEAK lane 3 reads %0d, %0d seen", value, park_max[3]));
  u_host.read(REG_PARK_PEAK + 4, value);
  check(value == park_max[4], $sformatf("PARK_PEAK lane 4 reads %0d after lane 3 was read, %0d seen", value,
                                        park_max[4]));
  u_host.read(REG_MISS_PEAK + 3, value);
  check(value == miss_max[3], $sformatf("MISS_PEAK lane 3 reads %0d, %0d seen", value, miss_max[3]));
  u_host.read(REG_MISS_PEAK + 4, value);
  check(value == miss_max[4], $sformatf("MISS_PEAK lane 4 reads %0d after lane 3 was read, %0d seen", value,
                                        miss_max[4]));
  check(park_max[3] > 1 && miss_max[4] >= 3, "the peak phase did not park in lane 3 or miss three times in lane 4");

  // A read restarts the peak. Sweep visits go on, and a sweep miss holds one miss-table entry and
  // one park slot, so a second read may show 1.
  u_host.read_words(REG_PARK_PEAK, 16, peaks);
  for (int i = 0; i < 8; i++) begin
    check(peaks[i] <= 32'h1, $sformatf("PARK_PEAK lane %0d reads %0d on a second read", i, peaks[i]));
    check(peaks[8 + i] <= 32'h1, $sformatf("MISS_PEAK lane %0d reads %0d on a second read", i, peaks[8 + i]));
  end

  // the sweep position follows the visits that entered the lanes
  u_host.read_words(REG_SWEEP_PASSES, 2, peaks);
  progress($sformatf("SWEEP_PASSES %0d, SWEEP_INDEX %0d, %0d visits entered the lanes", peaks[0], peaks[1],
                     tbc_sweeps()));
  check(peaks[0] == 32'h0, $sformatf("SWEEP_PASSES reads %0d", peaks[0]));
  check(int'(peaks[1]) >= tbc_sweeps() && int'(peaks[1]) <= tbc_sweeps() + 8,
        $sformatf("SWEEP_INDEX reads %0d after %0d visits", peaks[1], tbc_sweeps()));

  // the whole test
  expected_from_traffic(start, now, 0, expected);
  for (int i = 0; i < COUNTERS; i++) expected[i] = -1;
  expected[5] = 0;
  expected[21] = 0;
  check_counters("whole test", start, now, expected);
endtask
