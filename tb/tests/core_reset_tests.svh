// Host core reset tests

import "DPI-C" function void tbc_forced_drain(input int on);
import "DPI-C" function int tbc_dropped_by_status(input int kind);

// ------------------------------------------------------------------
// Probes

// The tests watch core_rst and the receive FIFO's read side at the top of the design, because
// the register port cannot show the cycle in which the core reset begins or ends. The netlist
// build keeps none of these signals, so it leaves the probes out and these tests fail there.
int      core_resets = 0;
int      core_reset_cycles = 0;
bit      core_rst_seen = 1'b0;
longint  fifo_pops = 0;
longint  pops_at_reset = 0;
longint  pops_at_request = 0;
int      cycles_out = -1;
int      first_offer = -1;
bit      first_offer_taken = 1'b0;

// compare SDRAM with the model when the core reset begins
bit      compare_at_reset = 1'b0;
bit      sdram_compared = 1'b0;
int      sdram_wrong = 0;

`ifndef TB_NETLIST
always @(posedge dut.core_clk) begin
  if (dut.rd_valid[0] && dut.rd_pop[0]) fifo_pops++;

  // count the reset and the cycles after it
  if (dut.core_rst) begin
    if (!core_rst_seen) begin
      core_resets++;
      core_reset_cycles = 0;
      pops_at_reset = fifo_pops;
      if (compare_at_reset) begin
        sdram_wrong = sdram_against_model("at the core reset");
        sdram_compared = 1'b1;
        compare_at_reset = 1'b0;
      end
    end
    core_reset_cycles++;
    cycles_out = 0;
    first_offer = -1;
  end else if (cycles_out >= 0 && cycles_out < 1000) begin
    cycles_out++;
    if (first_offer < 0 && dut.rd_valid[0]) begin
      first_offer = cycles_out;
      first_offer_taken = dut.rd_pop[0];
    end
  end
  core_rst_seen = dut.core_rst;
end
`endif

// the word of a transfer held during a reset
logic [31:0] held_word;

// sweep visits in the order in which they enter the lanes
bit      sweep_logging = 1'b0;
int      sweep_log_bucket [$];
realtime sweep_log_time [$];

for (genvar lane = 0; lane < 8; lane++) begin : g_sweep_probe
  always @(posedge dut.u_core.g_lane[lane].u_lane.clk) begin
    if (sweep_logging && dut.u_core.g_lane[lane].u_lane.trace_valid &&
        dut.u_core.g_lane[lane].u_lane.trace_op.kind == policer_pkg::OP_SWEEP) begin
      sweep_log_bucket.push_back(int'(dut.u_core.g_lane[lane].u_lane.trace_op.bucket));
      sweep_log_time.push_back($realtime);
    end
  end
end

// ------------------------------------------------------------------
// shared steps

// Compare every touched bucket in SDRAM with the model's entry, check bits included.
function automatic int sdram_against_model(input string step);
  int wrong = 0;
  for (int i = 0, n = tbc_touched_count(); i < n; i++) begin
    int           bucket, index;
    int           words [4];
    logic [127:0] stored, expected;
    bucket = tbc_touched_bucket(i);
    index = tbc_entry_index_of(bucket);
    stored = (lane_of(bucket) >= 4) ? u_sdram_b.backdoor_read_entry(index) : u_sdram_a.backdoor_read_entry(index);
    tbc_encode(bucket, words[0], words[1], words[2], words[3]);
    expected = {words[3], words[2], words[1], words[0]};
    if (stored != expected) begin
      wrong++;
      if (wrong <= 8)
        check(1'b0, $sformatf("%s: bucket %06h holds %032h in SDRAM, the model has %032h", step, bucket, stored,
                              expected));
    end
  end
  progress($sformatf("%s: %0d touched buckets compared in SDRAM, %0d differ", step, tbc_touched_count(), wrong));
  return wrong;
endfunction

// Take every touched entry from SDRAM into the model, as a fill would decode it.
function automatic void model_from_sdram();
  for (int i = 0, n = tbc_touched_count(); i < n; i++) begin
    int           bucket, index;
    logic [127:0] entry;
    bucket = tbc_touched_bucket(i);
    index = tbc_entry_index_of(bucket);
    entry = (lane_of(bucket) >= 4) ? u_sdram_b.backdoor_read_entry(index) : u_sdram_a.backdoor_read_entry(index);
    tbc_resync(bucket, int'(entry[31:0]), int'(entry[63:32]), int'(entry[95:64]), int'(entry[127:96]));
  end
endfunction

// Write CONTROL bit 3 with the held bits given. Intake is closed 150 ns after the write's last
// edge, when the count of words taken from the receive FIFO is noted. The next read captures
// STATUS later still, so bit 8 must already be set.
task automatic request_core_reset(input logic [31:0] held = 32'h0);
  logic [31:0] status;
  write_control(held | CONTROL_CORE_RESET);
  #(30ns);
  pops_at_request = fifo_pops;
  u_host.read(REG_STATUS, status);
  progress($sformatf("STATUS %08h after the core reset request", status));
  check(status[8], $sformatf("STATUS %08h, bit 8 not set in the first read after the core reset request", status));
endtask

task automatic wait_core_reset_end(input realtime limit, output bit ok, output logic [31:0] status);
  realtime start;
  start = $realtime;
  do u_host.read(REG_STATUS, status);
  while (status[8] && $realtime - start < limit);

  // Read STATUS once more. A read that lands in the 16-cycle reset returns the word that the port
  // captured last, which after a STATUS read is CONTROL's zero and looks like the reset's end.
  if (!status[8]) u_host.read(REG_STATUS, status);
  ok = !status[8];
  if (ok) progress($sformatf("core reset over, STATUS %08h, %0d core cycles in reset", status, core_reset_cycles));
  check(ok, $sformatf("STATUS %08h, bit 8 still set %0.0f us after the core reset request", status,
                      ($realtime - start) / 1.0e6));
endtask

// Wait, one core cycle at a time, for core_rst to reach the level given.
task automatic wait_core_rst(input bit level, input realtime limit, output bit ok);
`ifndef TB_NETLIST
  realtime start;
  start = $realtime;
  while (dut.core_rst !== level && $realtime - start < limit) @(posedge dut.core_clk);
  ok = dut.core_rst === level;
`else
  ok = 1'b0;
`endif
endtask

// The core cycle counter must have run on through the reset.
task automatic check_time_runs_on(input longint earlier, input realtime read_earlier);
  longint  later;
  realtime read_after;
  real     expected, delta;
  read_after = $realtime;
  read_counter(REG_TIME_LOW, later);
  expected = (read_after - read_earlier) * 90.0e6 / 1.0e12;
  delta = real'(later - earlier);
  progress($sformatf("TIME went from %0d to %0d in %0.1f us, %0.0f cycles expected", earlier, later,
                     (read_after - read_earlier) / 1.0e6, expected));
  check(delta - expected <= 4.0 && expected - delta <= 4.0,
        $sformatf("TIME went from %0d to %0d across the core reset, %0.0f cycles expected", earlier, later, expected));
endtask

// A core reset that never ends leaves intake closed, so the drain and read-back at the end of
// the test could only time out. Report and stop at once instead.
task automatic stop_after_failed_reset();
  failures += tbc_report();
  $display("FAIL %s (%0d errors, %0t ns, the core reset did not complete)", test_name, failures,
           $realtime / 1000.0);
  $finish;

  // Hold the test here, because $finish ends the run only once this process waits.
  forever #(1us);
endtask

// ------------------------------------------------------------------
// Tests

// A core reset in mid-traffic. Every operation that a lane holds is answered normally, every cached
// entry is in SDRAM when the reset begins, intake stays closed until the reset ends, and the
// counter, the lanes' timestamps and the traffic carry on after it.
task automatic test_core_reset_mid_traffic();
  int          buckets [$];
  logic [31:0] status;
  longint      time_before;
  realtime     read_before;
  int          resets;
  bit          ok;

  spread_buckets(buckets, 8, 13000);
  send_writes(buckets);
  send_random(800, buckets);
  #(3us);

  // request the reset with fills, write-backs and results in flight
  read_before = $realtime;
  read_counter(REG_TIME_LOW, time_before);
  resets = core_resets;
  compare_at_reset = 1'b1;
  sdram_compared = 1'b0;
  request_core_reset();
  progress($sformatf("%0d operations open, %0d words outstanding at the DPU", tbc_open(), u_dpu.outstanding_words()));

  // the drain ends without force
  wait_core_reset_end(1100us, ok, status);
  if (!ok) stop_after_failed_reset();
  check(!status[9], $sformatf("STATUS %08h, the drain was forced with SDRAM running", status));
  check(core_resets == resets + 1, $sformatf("core_rst rose %0d times for one request", core_resets - resets));
  check(pops_at_reset == pops_at_request, $sformatf("%0d words taken from the receive FIFO after intake closed",
                                                    pops_at_reset - pops_at_request));
  check(sdram_compared && sdram_wrong == 0, "SDRAM did not hold every touched entry when the core reset began");
  check(tbc_dropped_by_status(-1) == 0, $sformatf("%0d results with status dropped", tbc_dropped_by_status(-1)));
  u_host.read(REG_IRQ_STATUS, status);
  check(!status[2], $sformatf("IRQ_STATUS %08h after a core reset that was not forced", status));
  check_time_runs_on(time_before, read_before);

  // traffic resumes
  send_random(300, buckets);
endtask

// The sdram reset is held while the lanes wait on fills, so the drain cannot finish. After 1 ms
// every operation still held by a lane is answered with status dropped, the core is reset and
// the table is invalid. The model then takes the table from SDRAM before it is marked valid.
task automatic test_core_reset_forced_drain();
  int          cached [$], fresh [$], every [$];
  logic [31:0] status, value;
  realtime     requested;
  int          open_misses;
  bit          ok;

  spread_buckets(cached, 2, 33000);
  spread_buckets(fresh, 12, 34000);
  every = {cached, fresh};
  foreach (cached[i]) u_dpu.push_descriptor(cached[i], 64, 0);
  wait_drained("warm-up");
  allow_refresh_pause();
  u_host.write(REG_IRQ_STATUS, 32'h1F);
  u_host.write(REG_IRQ_ENABLE, 32'h04);

  // hold the sdram reset, then give the lanes misses that cannot complete
  write_control(CONTROL_SDRAM_RESET);
  foreach (fresh[i]) begin
    u_dpu.push_descriptor(fresh[i], random_length(), random_precolor());
    if (i % 3 == 0) u_dpu.push_read(fresh[i]);
    if (i % 5 == 0) u_dpu.push_write(fresh[i], 900, 1800, 0);
  end
  send_random(300, every);
  open_misses = 0;
  for (int i = 0; i < 200 && open_misses < 16; i++) begin
    #(100ns);
    open_misses = 0;
    for (int lane = 0; lane < 8; lane++) open_misses += int'(dut.u_core.miss_level[lane]);
  end
  check(open_misses >= 16, $sformatf("only %0d misses open with the sdram reset held", open_misses));

  // request the core reset with the sdram reset still held
  tbc_forced_drain(1);
  requested = $realtime;
  request_core_reset(CONTROL_SDRAM_RESET);
  progress($sformatf("%0d misses open, %0d operations open", open_misses, tbc_open()));

  // nothing is dropped before 1 ms
  #(900us - ($realtime - requested));
  u_host.read(REG_STATUS, status);
  check(status[8] && !status[9], $sformatf("STATUS %08h 0.9 ms after the request", status));
  check(tbc_dropped_by_status(-1) == 0, $sformatf("%0d operations dropped within 0.9 ms", tbc_dropped_by_status(-1)));

  // then the drain is forced
  wait_core_reset_end(300us, ok, status);
  progress($sformatf("%0d descriptors, %0d writes and %0d reads dropped, %0.1f us after the request",
                     tbc_dropped_by_status(OP_DESC), tbc_dropped_by_status(OP_WRITE), tbc_dropped_by_status(OP_READ),
                     ($realtime - requested) / 1.0e6));
  if (ok) begin
    check($realtime - requested >= 1ms, "the core reset ended within 1 ms with the sdram reset held");
    check(status[9], $sformatf("STATUS %08h, bit 9 clear after a forced drain", status));
    check(!status[6], $sformatf("STATUS %08h, the table is still valid after a forced drain", status));
    u_host.read(REG_IRQ_STATUS, value);
    check(value[2], $sformatf("IRQ_STATUS %08h after a forced drain", value));
    check(irq_n === 1'b0, "irq_n is not low with IRQ_STATUS bit 2 enabled");
    check(tbc_dropped_by_status(OP_DESC) > 0 && tbc_dropped_by_status(OP_READ) > 0,
          "no descriptor or no table read was answered with status dropped");
  end

  // release SDRAM and answer what waited in the receive FIFO
  write_control(32'h0);
  wait_sdram_ready(400us);
  if (!ok) stop_after_failed_reset();
  tbc_table_invalid(1);
  wait_drained("after the forced drain");

  // the cached entries are lost, so the model follows SDRAM
  model_from_sdram();
  tbc_forced_drain(0);
  u_host.write(REG_IRQ_STATUS, 32'h04);
  u_host.write(REG_IRQ_ENABLE, 32'h0);
  mark_table_valid();
  send_random(300, every);
endtask

// Buckets are emptied just before a core reset in traffic and metered again right after it. With
// profile 4 a bucket refills 22 bytes in 1 ms, so every answer must be red. A counter that
// restarted would make the elapsed time wrap, refill the buckets to their bursts and answer green,
// and the model would follow it because it takes the lanes' timestamps.
task automatic test_core_reset_emptied_buckets();
  int          emptied [$], background [$];
  int          word, data [4];
  int unsigned stamp_before [8];
  realtime     stamp_time_before [8];
  longint      time_before;
  realtime     read_before;
  logic [31:0] status;
  real         expected, delta;
  bit          ok;

  u_host.set_profile(4, 32'h0000_0001, 32'h0000_0010, 1500, 3000, 0);
  spread_buckets(emptied, 2, 35000);
  spread_buckets(background, 6, 36000);

  // fill each bucket, then empty it with two packets of 1500 bytes
  foreach (emptied[i]) u_dpu.push_write(emptied[i], 1500, 3000, 4);
  foreach (emptied[i]) repeat (2) u_dpu.push_descriptor(emptied[i], 1500, 0);
  wait_drained("emptying");

  // core reset in traffic
  send_random(600, background);
  #(2us);
  stamp_before = lane_stamp;
  stamp_time_before = lane_stamp_time;
  read_before = $realtime;
  read_counter(REG_TIME_LOW, time_before);
  request_core_reset();
  wait_core_reset_end(1100us, ok, status);
  if (!ok) stop_after_failed_reset();
  check_time_runs_on(time_before, read_before);

  // meter the emptied buckets again
  foreach (emptied[i]) u_dpu.push_descriptor(emptied[i], 1000, 0);
  wait_drained("emptied buckets after the reset");
  foreach (emptied[i]) begin
    void'(tbc_last_answer(emptied[i], OP_DESC, word, data[0], data[1], data[2], data[3]));
    check(word[27:24] == 4'b0010, $sformatf("bucket %06h answers %08h after the core reset, red expected",
                                            emptied[i], word));
  end

  // each lane's timestamp kept pace with time
  for (int lane = 0; lane < 8; lane++) begin
    expected = (lane_stamp_time[lane] - stamp_time_before[lane]) * 90.0e6 / 1.0e12;
    delta = real'(lane_stamp[lane] - stamp_before[lane]);
    check(delta - expected <= 4.0 && expected - delta <= 4.0,
          $sformatf("lane %0d timestamp went from %0d to %0d, %0.0f cycles expected", lane, stamp_before[lane],
                    lane_stamp[lane], expected));
  end
  send_random(200, background);
endtask

// The sweep goes on across a core reset from the bucket where it stopped. Every bucket between two
// reads of SWEEP_INDEX is visited, and the longest pause between visits, added to the 17.9 s pass,
// must stay within the half wrap of 2^31 core cycles (23.9 s).
task automatic test_core_reset_sweep_coverage();
  int          buckets [$];
  logic [31:0] words [$], status;
  int          index_before, index_after, advanced, allowed, missing;
  realtime     read_before, longest, pass_time, half_wrap;
  bit          seen [int];
  bit          ok;

  spread_buckets(buckets, 4, 37000);

  // let the sweep get well clear of bucket 0, so that a restart shows
  #(150us);
  sweep_log_bucket.delete();
  sweep_log_time.delete();
  sweep_logging = 1'b1;
  read_before = $realtime;
  u_host.read_words(REG_SWEEP_PASSES, 2, words);
  index_before = int'(words[1]);
  send_random(400, buckets);
  #(2us);
  request_core_reset();
  wait_core_reset_end(1100us, ok, status);
  if (!ok) begin
    sweep_logging = 1'b0;
    stop_after_failed_reset();
  end
  #(60us);
  u_host.read_words(REG_SWEEP_PASSES, 2, words);
  index_after = int'(words[1]);
  #(5us);
  sweep_logging = 1'b0;

  // the index went on from where it was
  advanced = (index_after - index_before) & 32'h7F_FFFF;
  allowed = int'(($realtime - read_before) * 90.0e6 / 1.0e12 / 192.0) + 16;
  progress($sformatf("SWEEP_INDEX %0d before the reset and %0d after it, %0d sweep visits logged", index_before,
                     index_after, sweep_log_bucket.size()));
  check(advanced > 0 && advanced <= allowed,
        $sformatf("SWEEP_INDEX went from %0d to %0d, at most %0d visits were due", index_before, index_after, allowed));

  // every bucket in between was visited
  foreach (sweep_log_bucket[i]) seen[sweep_log_bucket[i]] = 1'b1;
  missing = 0;
  for (int bucket = index_before; bucket != index_after; bucket = (bucket + 1) & 32'h7F_FFFF) begin
    if (!seen.exists(bucket)) begin
      missing++;
      if (missing <= 5) check(1'b0, $sformatf("bucket %06h was not visited by the sweep", bucket));
    end
  end
  check(missing == 0, $sformatf("%0d buckets between the two reads of SWEEP_INDEX not visited", missing));

  // the longest pause between visits against the half wrap
  longest = 0;
  for (int i = 1; i < sweep_log_time.size(); i++)
    if (sweep_log_time[i] - sweep_log_time[i - 1] > longest) longest = sweep_log_time[i] - sweep_log_time[i - 1];
  pass_time = 2.0 ** 23 * 192.0 / 90.0e6 * 1.0e12;
  half_wrap = 2.0 ** 31 / 90.0e6 * 1.0e12;
  progress($sformatf("longest pause between sweep visits %0.1f us", longest / 1.0e6));
  check(sweep_log_time.size() > 1 && pass_time + longest < half_wrap,
        $sformatf("a pause of %0.1f us leaves a bucket unvisited beyond the half wrap", longest / 1.0e6));
endtask

// The ports in the core reset's first cycle and while it lasts. The receive FIFO's read side
// takes nothing while the lanes drain or the core is in reset, and takes the first word it
// offers afterwards. A register read whose address phase ends during the reset returns the last
// value captured, a write whose last edge falls in it is dropped, and a write whose last edge
// falls in the first core cycle after it is taken. Each case needs its own reset, because one
// QSPI transfer is longer than the 16 core cycles of the reset. Misses on fresh buckets keep each
// drain longer than the transfer takes to reach its held edge.
task automatic test_core_reset_first_cycle();
  int          fresh [$];
  logic [31:0] value, held_value, status;
  longint      pops;
  int          resets;
  bit          ok, rose, fell;

  spread_buckets(fresh, 48, 38000);
  u_host.write(REG_INIT_COMMITTED, 32'h0000_1111);

  // a read during the reset, with the port's last capture VERSION
  send_random(600, fresh);
  #(2us);
  u_host.read(REG_ID, value);
  hold_in_drain(1'b0, 32'h0, resets, ok);
  if (!ok) return;
  pops = fifo_pops;
  wait_core_rst(1'b1, 1100us, rose);
  check(rose, "core_rst did not rise within 1.1 ms of the request");
  u_host.held_edge = 0;
  wait (!u_host.busy);
  if (!rose) stop_after_failed_reset();
  held_value = held_word;
  progress($sformatf("a read whose address phase ended in the reset returned %08h", held_value));
  check(held_value == 32'h0001_0000,
        $sformatf("a read during the core reset returned %08h, not VERSION, the last word captured", held_value));

  // the receive FIFO's read side
  wait_core_reset_end(1100us, ok, status);
  if (!ok) stop_after_failed_reset();
  check(pops_at_reset == pops, $sformatf("%0d words taken from the receive FIFO while the lanes drained",
                                         pops_at_reset - pops));
  progress($sformatf("first word offered %0d core cycles after the reset, taken %0d", first_offer,
                     first_offer_taken));
  check(first_offer > 0 && first_offer <= 16, "the receive FIFO offered no word within 16 core cycles of the reset");
  check(first_offer_taken, "the first word offered after the core reset was not taken");
  wait_drained("traffic after the first reset");

  // a write whose last edge falls in the reset
  send_random(600, fresh);
  #(2us);
  hold_in_drain(1'b1, 32'h0000_2222, resets, ok);
  if (!ok) return;
  wait_core_rst(1'b1, 1100us, rose);
  u_host.held_edge = 0;
  wait (!u_host.busy);
  wait_core_reset_end(1100us, ok, status);
  u_host.read(REG_INIT_COMMITTED, value);
  check(value == 32'h0000_1111, $sformatf("INIT_COMMITTED reads %08h after a write during the core reset", value));
  wait_drained("traffic after the second reset");

  // a write whose last edge falls in the first core cycle after it
  send_random(600, fresh);
  #(2us);
  hold_in_drain(1'b1, 32'h0000_3333, resets, ok);
  if (!ok) return;
  wait_core_rst(1'b1, 1100us, rose);
  wait_core_rst(1'b0, 1us, fell);
  u_host.held_edge = 0;
  wait (!u_host.busy);
  check(fell, "core_rst did not fall within 1 us of rising");
  wait_core_reset_end(1100us, ok, status);
  u_host.read(REG_INIT_COMMITTED, value);
  check(value == 32'h0000_3333, $sformatf("INIT_COMMITTED reads %08h after a write in the first cycle after the reset",
                                         value));
  send_random(200, fresh);
endtask

// Request a core reset, then start a register transfer that stops before its last edge of
// interest: the last address edge of a read of TIME_LOW, or the last data edge of a write of
// INIT_COMMITTED. It fails if the reset begins before the transfer is held.
task automatic hold_in_drain(input bit write, input logic [31:0] data, output int resets, output bit ok);
  resets = core_resets;
  write_control(CONTROL_CORE_RESET);
  #(100ns);
  u_host.held_edge = write ? 14 : 6;
  held_word = data;
  if (write) fork u_host.write(REG_INIT_COMMITTED, held_word); join_none
  else fork u_host.read(REG_TIME_LOW, held_word); join_none
  wait (u_host.holding || core_resets != resets);
  ok = u_host.holding && core_resets == resets;
  check(ok, $sformatf("the core reset began before the %s was held", write ? "write" : "read"));
  if (!ok) u_host.held_edge = 0;
endtask
