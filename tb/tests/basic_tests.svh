// Traffic tests

task automatic test_smoke();
  int buckets [$];

  spread_buckets(buckets, 4, 1000);
  progress($sformatf("%0d buckets over all lanes, writes then 300 descriptors", buckets.size()));
  send_writes(buckets[0:7]);
  send_random(300, buckets);
  wait_drained("smoke traffic");

  // the specification's miss bound holds for every result here, since nothing stalls
  check(u_dpu.latency_max <= 5us, $sformatf("result latency reached %0.0f ns", u_dpu.latency_max / 1000.0));

  // lone descriptors on buckets now cached give the hit latency
  u_dpu.latency_max = 0;
  for (int i = 0; i < 16; i++) begin
    u_dpu.push_descriptor(buckets[i], 64, 0);
    #(2us);
  end
  progress($sformatf("lone hit latency up to %0.0f ns", u_dpu.latency_max / 1000.0));
  check(u_dpu.latency_max <= 1us, $sformatf("hit latency reached %0.0f ns", u_dpu.latency_max / 1000.0));
endtask

task automatic test_short_frames();
  int buckets [$];

  spread_buckets(buckets, 3, 2000);

  // frames of one or two words with idle words between them
  u_dpu.max_payload_words = 2;
  u_dpu.frame_gap_words = 3;
  progress("frames of at most two payload words");
  send_random(150, buckets);
  send_writes(buckets[0:3]);
  send_random(100, buckets);
  wait_drained("short frames");
  u_dpu.max_payload_words = 16;
  u_dpu.frame_gap_words = 0;
endtask

task automatic test_stalls();
  int buckets [$];

  spread_buckets(buckets, 4, 3000);
  send_random(400, buckets);

  // transmit stall, then ignored results, then a stall past the ack time-out
  #(1us);
  u_dpu.stall_transmit(400);
  #(3us);
  u_dpu.stall_receive(6us);
  send_random(400, buckets);
  #(8us);
  u_dpu.stall_receive(25us);
  send_random(300, buckets);
  #(26us);
  progress("stalls over");
endtask

task automatic test_set_thrash_parked();
  int buckets [$];


  // eight buckets in one four-way set, revisited so fills and parked operations overlap
  set_buckets(buckets, 2, 77, 8, 0);
  progress($sformatf("buckets %p share lane 2 set 77", buckets));
  for (int round = 0; round < 40; round++)
    foreach (buckets[i]) begin
      u_dpu.push_descriptor(buckets[i], random_length(), random_precolor());
      if (i % 3 == 0) u_dpu.push_descriptor(buckets[i], 64, 0);
    end
endtask

task automatic test_hot_bucket_miss();
  int buckets [$];


  // one hot bucket that keeps losing its way to six others in its set
  set_buckets(buckets, 5, 200, 7, 0);
  progress($sformatf("hot bucket %0d with %0d rivals in lane 5 set 200", buckets[0], buckets.size() - 1));
  for (int i = 0; i < 600; i++) begin
    u_dpu.push_descriptor(buckets[0], $urandom_range(300, 64), random_precolor());
    if (i % 2 == 1) u_dpu.push_descriptor(buckets[1 + (i / 2) % 6], random_length(), 0);
  end
endtask

// The sweep engine is a placeholder in this build, so no sweep visit is expected to appear.
task automatic test_sweep_coverage();
  int buckets [$];

  spread_buckets(buckets, 2, 4000);
  send_random(100, buckets);
  wait_drained("sweep traffic");
  #(50us);
  progress($sformatf("%0d sweep visits seen", tbc_sweeps()));
  check(tbc_sweeps() > 0, "no sweep visit entered any lane in 50 us");
endtask

// The DPU freezes its acks and ignores result frames for 400 us with 6,000 descriptors queued.
// The transmitter window, the tx FIFO and the lane result FIFOs fill and intake stops, and the
// sweep must keep entering the lanes at one visit per 192 core cycles. The sweep interval is a
// parameter of the sweep engine only, so the normal rate is counted.
task automatic test_long_outage_sweep();
  int          buckets [$];
  int          per_lane = 8;
  int          queued = 6000;
  realtime     outage = 400us;
  realtime     filling = 150us;
  realtime     watched = 240us;
  realtime     visit_interval = 192.0 * 1.0e12 / 90.0e6;
  int          results_start, entered_start, sweeps_start, pending_start, dropped_start;
  int          visits, expected_visits;
  logic [15:0] newest_start;

  // warm the buckets, so the outage fills the result path rather than waiting on fills
  spread_buckets(buckets, per_lane, 21000);
  foreach (buckets[i]) u_dpu.push_descriptor(buckets[i], 64, 0);
  wait_drained("warm-up");
  results_start = u_dpu.results_seen;
  dropped_start = u_dpu.frames_reported_dropped;

  // freeze the acks with descriptors queued, the lanes taking turns
  u_dpu.stall_receive(outage);
  for (int i = 0; i < queued; i++)
    u_dpu.push_descriptor(bucket_in_turn(buckets, per_lane, i), random_length(), random_precolor());
  progress($sformatf("acks frozen for %0.0f us with %0d descriptors queued", outage / 1.0e6, queued));
  #(filling);

  // watch the stopped result path
  entered_start = tbc_entered();
  sweeps_start  = tbc_sweeps();
  newest_start  = u_dpu.newest_result_seq;
  pending_start = u_dpu.pending.size();
  progress($sformatf("after %0.0f us: %0d lane entries, %0d descriptors still queued, %0d words outstanding, result frames up to %0d, ack %0d",
                     filling / 1.0e6, entered_start, pending_start, u_dpu.outstanding_words(), newest_start,
                     u_dpu.result_ack));
  #(watched);
  visits = tbc_sweeps() - sweeps_start;
  expected_visits = int'(watched / visit_interval);
  progress($sformatf("over the next %0.0f us: %0d lane entries, %0d sweep visits (%0d due), result frames up to %0d",
                     watched / 1.0e6, tbc_entered() - entered_start, visits, expected_visits,
                     u_dpu.newest_result_seq));
  check(pending_start > 0 && u_dpu.pending.size() == pending_start,
        $sformatf("the DPU sent %0d of %0d queued descriptors while the result path was full",
                  pending_start - u_dpu.pending.size(), pending_start));
  check(u_dpu.outstanding_words() > CREDIT_WORDS - 16,
        $sformatf("only %0d words outstanding, the receive FIFO did not fill", u_dpu.outstanding_words()));
  check(tbc_entered() == entered_start,
        $sformatf("%0d descriptors entered the lanes while the result path was full",
                  tbc_entered() - entered_start));
  check(u_dpu.newest_result_seq == newest_start,
        $sformatf("new result frames %0d to %0d started while the window was full", newest_start,
                  u_dpu.newest_result_seq));
  check(visits >= expected_visits - 2,
        $sformatf("%0d sweep visits entered the lanes in %0.0f us, %0d due", visits, watched / 1.0e6,
                  expected_visits));

  // resume the acks and expect every descriptor answered without a drop
  wait_drained("after the outage", 400us);
  progress($sformatf("%0d results after the outage", u_dpu.results_seen - results_start));
  check(u_dpu.results_seen - results_start == queued,
        $sformatf("%0d results for %0d descriptors", u_dpu.results_seen - results_start, queued));
  check(u_dpu.frames_reported_dropped == dropped_start,
        $sformatf("%0d frames reported dropped", u_dpu.frames_reported_dropped - dropped_start));
endtask

// Descriptors at 100 M/s on cached buckets for 40 us. The result words reaching the DPU must keep
// the same rate, and the credit left to the DPU must never fall below one full receive frame,
// or the DPU would be held back by the device.
task automatic test_result_rate_full_load();
  int      buckets [$];
  int      per_lane = 8;
  int      bursts = 250;
  realtime burst_interval = 160ns;
  realtime settle = 8us;
  realtime window = 25us;
  int      results_start, sent_start, results_count, sent_count;
  int      least_room;
  real     result_rate, offered_rate;

  // warm the buckets so that every descriptor hits
  spread_buckets(buckets, per_lane, 25000);
  foreach (buckets[i]) u_dpu.push_descriptor(buckets[i], 64, 0);
  wait_drained("warm-up");
  u_dpu.latency_max = 0;

  // send a full frame of 16 descriptors every 160 ns and measure a window after the start
  progress($sformatf("%0d descriptors at 100 M/s on %0d cached buckets", 16 * bursts, buckets.size()));
  least_room = CREDIT_WORDS;
  fork
    for (int burst = 0; burst < bursts; burst++) begin
      for (int k = 0; k < 16; k++)
        u_dpu.push_descriptor(bucket_in_turn(buckets, per_lane, 16 * burst + k), random_length(),
                              random_precolor());
      #(burst_interval);
    end
    begin
      #(settle);
      results_start = u_dpu.results_seen;
      sent_start = u_dpu.descriptors_sent;
      for (realtime elapsed = 0; elapsed < window; elapsed += 40ns) begin
        if (CREDIT_WORDS - u_dpu.outstanding_words() < least_room)
          least_room = CREDIT_WORDS - u_dpu.outstanding_words();
        #(40ns);
      end
      results_count = u_dpu.results_seen - results_start;
      sent_count = u_dpu.descriptors_sent - sent_start;
    end
  join

  // compute the rates in M/s
  offered_rate = sent_count * 1.0e6 / window;
  result_rate = results_count * 1.0e6 / window;
  progress($sformatf("over %0.0f us: %0.1f M descriptors/s sent, %0.1f M result words/s received, least credit %0d words",
                     window / 1.0e6, offered_rate, result_rate, least_room));
  check(offered_rate >= 99.0, $sformatf("the DPU model sent only %0.1f M descriptors/s", offered_rate));
  check(result_rate >= 99.0, $sformatf("result words arrive at %0.1f M/s under a 100 M/s load", result_rate));
  check(least_room >= 16, $sformatf("the credit fell to %0d words, less than one full frame", least_room));
  wait_drained("full load");

  // check the hit bound, since every descriptor here hits
  progress($sformatf("result latency up to %0.0f ns", u_dpu.latency_max / 1000.0));
  check(u_dpu.latency_max <= 1us, $sformatf("hit latency reached %0.0f ns at full load", u_dpu.latency_max / 1000.0));
endtask
