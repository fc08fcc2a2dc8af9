// Link recovery and reset tests

// rx reset edges beside acceptances
// The receive link's statistics outputs show each accepted frame in its decision cycle and the rx
// reset. A hit is an rx reset that rises on the edge that ends the decision cycle of a frame of
// eight payload words, the edge on which its commit record is pushed.
int      rx_accept_count = 0;
realtime rx_accept_edge = 0;
realtime rx_reset_edge = 0;
int      rx_reset_hits = 0;

`ifndef TB_NETLIST
realtime rx_edge_before = 0;
bit      rx_reset_before = 1'b1;

always @(posedge dut.u_rx_link.stat_clk) begin
  if (dut.u_rx_link.stat_training && !rx_reset_before) begin
    rx_reset_edge = rx_edge_before;
    if (rx_reset_edge == rx_accept_edge) rx_reset_hits++;
  end
  if (dut.u_rx_link.stat_accepted && dut.u_rx_link.stat_count == 5'd8) begin
    rx_accept_count++;
    rx_accept_edge = $realtime;
  end
  rx_reset_before = dut.u_rx_link.stat_training;
  rx_edge_before = $realtime;
end
`endif

// ------------------------------------------------------------------
// Probe frames

// Queue one frame of eight descriptors on an idle DPU model and return its sequence number, its
// tags and the count of CRC words sent once its own has left.
task automatic queue_probe_frame(input int buckets [$], output logic [15:0] seq, output int tags [$],
                                 output int crc_target);
  int queued;

  tags.delete();
  for (int i = 0; i < 8; i++) u_dpu.push_descriptor(buckets[i % buckets.size()], random_length(), random_precolor());
  wait (u_dpu.pending.size() == 0);
  seq = u_dpu.frame_seq - 16'd1;
  for (int i = u_dpu.sent_log.size() - 8; i < u_dpu.sent_log.size(); i++) tags.push_back(int'(u_dpu.sent_log[i].tag));

  // count the CRC words up to the frame's own, the last one queued
  queued = 0;
  foreach (u_dpu.frame_out_tag[i]) if (u_dpu.frame_out_tag[i] == -2) queued++;
  crc_target = u_dpu.frame_ends + queued;
endtask

// Send a frame of eight descriptors and return when its CRC word leaves.
task automatic send_probe_frame(input int buckets [$], output logic [15:0] seq, output int tags [$],
                                output realtime crc_time);
  int crc_target;
  queue_probe_frame(buckets, seq, tags, crc_target);
  wait (u_dpu.frame_ends >= crc_target);
  crc_time = u_dpu.frame_end_time;
endtask

// Wait for the rx reset to rise after the given time, for at most 5 us.
task automatic wait_rx_reset_after(input realtime moment);
  while (rx_reset_edge <= moment && $realtime - moment < 5us) #(10ns);
endtask

function automatic int closed_count(input int tags [$]);
  int count;
  count = 0;
  foreach (tags[i]) if (!tbc_is_open(tags[i])) count++;
  return count;
endfunction

function automatic bit frame_reported_dropped(input logic [15:0] seq);
  return u_dpu.frame_dropped.exists(seq) && u_dpu.frame_dropped[seq];
endfunction

task automatic wait_settled_quietly(input realtime limit);
  bit ok;
  u_dpu.wait_settled(limit, ok);
endtask

// Once the link is ready again, the probe frame must be answered in full or reported dropped,
// taken must catch up with the words sent, and a next frame must be answered on its own.
task automatic check_probe_frame(input string step, input int buckets [$], input logic [15:0] seq,
                                 input int tags [$], output bit good);
  realtime     start;
  logic [15:0] next_seq;
  int          next_tags [$];
  realtime     next_crc;
  int          errors_before;

  errors_before = failures;

  // wait for the probe frame's answers or its drop report
  start = $realtime;
  while (closed_count(tags) < 8 && !frame_reported_dropped(seq) && $realtime - start < 20us) #(100ns);
  progress($sformatf("%s: frame %0d has %0d of 8 operations closed%s", step, seq, closed_count(tags),
                     frame_reported_dropped(seq) ? ", reported dropped" : ""));
  check(closed_count(tags) == 8 || frame_reported_dropped(seq),
        $sformatf("%s: frame %0d has %0d of 8 operations answered and was not reported dropped 20 us after the link was ready",
                  step, seq, closed_count(tags)));

  // check that taken catches up
  wait_settled_quietly(20us);
  check(u_dpu.outstanding_words() == 0,
        $sformatf("%s: taken is %0d words behind the words sent once the link is idle", step,
                  u_dpu.outstanding_words()));

  // send a next frame with none behind it
  send_probe_frame(buckets, next_seq, next_tags, next_crc);
  start = $realtime;
  while (closed_count(next_tags) < 8 && $realtime - start < 10us) #(100ns);
  check(closed_count(next_tags) == 8,
        $sformatf("%s: %0d of the 8 operations of the next frame %0d were answered within 10 us with no frame behind it",
                  step, closed_count(next_tags), next_seq));
  wait_settled_quietly(20us);
  good = failures == errors_before;
endtask

// ------------------------------------------------------------------
// Forwarded clock stopped beside an acceptance

// A frame of eight descriptors, then the forwarded clock stops for 2 us at a moment swept from
// 30 to 62 ns after its CRC word left, in steps of one forwarded clock edge. The sweep ends at the
// first run that fails, because the lag of a lost commit carries into every later run.
task automatic test_rx_reset_after_commit();
  int          buckets [$];
  logic [15:0] seq;
  int          tags [$];
  realtime     crc_time, returned;
  int          hits_before;
  bit          good;

  spread_buckets(buckets, 2, 33000);
  foreach (buckets[i]) u_dpu.push_descriptor(buckets[i], 64, 0);
  wait_drained("warm-up");

  for (int offset_ns = 30; offset_ns <= 62; offset_ns += 2) begin
    string step;
    step = $sformatf("clock stopped %0d ns after the CRC word", offset_ns);
    hits_before = rx_reset_hits;
    send_probe_frame(buckets, seq, tags, crc_time);
    #(crc_time + offset_ns * 1ns - $realtime);
    u_dpu.stop_clock(2us);
    returned = $realtime;
    wait_retrained(step);
    progress($sformatf("%s: ready %0.1f us after the clock returned%s", step, ($realtime - returned) / 1.0e6,
                       (rx_reset_hits > hits_before) ? ", the rx reset rose on the edge after the acceptance" : ""));
    check_probe_frame(step, buckets, seq, tags, good);
    if (!good) break;
  end
  progress($sformatf("the rx reset rose on the edge after an acceptance in %0d runs", rx_reset_hits));
endtask

// ------------------------------------------------------------------
// Retrain request and error storm beside an acceptance

// A host retrain request lands on the edge after an acceptance when the frame is sent the right
// time after the write. Both delays are measured once and then corrected from each run, one cycle
// earlier for a frame that came too late, and the runs go on until two of them have hit that
// edge. Error storms right behind a frame follow.
task automatic test_retrain_after_commit();
  int          buckets [$], others [$];
  logic [15:0] seq;
  int          tags [$];
  realtime     crc_time, written, pushed, rise_delay, decide_delay, lead;
  int          hits, runs, accepted_before, crc_target;
  int          dither_ns [5] = '{0, 4, -4, 8, -8};
  bit          good;

  spread_buckets(buckets, 2, 34000);
  spread_buckets(others, 2, 35000);
  foreach (buckets[i]) u_dpu.push_descriptor(buckets[i], 64, 0);
  wait_drained("warm-up");

  // measure the delay from sending a frame to its acceptance
  accepted_before = rx_accept_count;
  pushed = $realtime;
  send_probe_frame(buckets, seq, tags, crc_time);
  #(1us);
  check(rx_accept_count > accepted_before, "a frame of 8 descriptors was not seen accepted");
  decide_delay = rx_accept_edge - pushed;
  wait_drained("first frame");

  // measure the delay from the start of the write to the rx reset
  written = $realtime;
  write_control(CONTROL_RETRAIN);
  wait_rx_reset_after(written);
  check(rx_reset_edge > written, "no rx reset within 5 us of the retrain request");
  rise_delay = rx_reset_edge - written;
  progress($sformatf("acceptance %0.0f ns after a frame is queued, rx reset %0.0f ns after a retrain write starts",
                     decide_delay / 1000.0, rise_delay / 1000.0));
  wait_retrained("first retrain");
  wait_drained("first retrain");

  // run retrains until two land on the edge
  hits = 0;
  runs = 0;
  good = 1'b1;
  while (hits < 2 && runs < 16 && good) begin
    string step;
    int    hits_before;

    step = $sformatf("retrain run %0d", runs);
    hits_before = rx_reset_hits;
    accepted_before = rx_accept_count;
    lead = rise_delay - decide_delay + dither_ns[runs % 5] * 1ns;
    if (lead < 0) lead = 0;
    written = $realtime;
    fork
      write_control(CONTROL_RETRAIN);
      begin
        #(lead);
        pushed = $realtime;
        send_probe_frame(buckets, seq, tags, crc_time);
      end
    join
    wait_rx_reset_after(written);

    // correct both delays from this run
    if (rx_reset_edge > written) rise_delay = rx_reset_edge - written;
    if (rx_accept_count > accepted_before) decide_delay = rx_accept_edge - pushed;
    else decide_delay += 8ns;
    if (rx_reset_hits > hits_before) hits++;
    progress($sformatf("%s: frame %0d %s, rx reset %0.0f ns after the write%s", step, seq,
                       (rx_accept_count > accepted_before) ?
                         $sformatf("accepted %0.0f ns before the rx reset", (rx_reset_edge - rx_accept_edge) / 1000.0) :
                         "not accepted before the rx reset",
                       rise_delay / 1000.0, (rx_reset_hits > hits_before) ? ", on the edge after the acceptance" : ""));
    wait_retrained(step);
    check_probe_frame(step, buckets, seq, tags, good);
    runs++;
  end
  progress($sformatf("%0d of %0d retrain runs landed on the edge after an acceptance", hits, runs));
  check(hits > 0 || !good,
        $sformatf("no retrain request landed on the edge after an acceptance in %0d runs, so the case was not reached",
                  runs));

  // An error storm lands on a bad frame's decision. Sixteen bad frames go first, then the frame
  // of eight, then bad frames of one descriptor right behind it, the first of which starts the
  // storm a few cycles after the acceptance.
  for (int run = 0; run < 3 && good; run++) begin
    string step;

    step = $sformatf("storm run %0d", run);
    u_dpu.max_payload_words = 1;
    u_dpu.crc_errors_to_send = 16;
    send_random(16, others);
    wait (u_dpu.crc_errors_to_send == 0);
    u_dpu.max_payload_words = 16;
    accepted_before = rx_accept_count;
    queue_probe_frame(buckets, seq, tags, crc_target);
    u_dpu.max_payload_words = 1;
    u_dpu.crc_errors_to_send = 4;
    send_random(4, others);
    wait (u_dpu.pending.size() == 0);
    u_dpu.max_payload_words = 16;
    #(1us);
    progress($sformatf("%s: frame %0d %s", step, seq, (rx_accept_count > accepted_before) ?
                       $sformatf("accepted %0.0f ns before the rx reset", (rx_reset_edge - rx_accept_edge) / 1000.0) :
                       "not accepted"));
    wait_retrained(step);
    check_probe_frame(step, buckets, seq, tags, good);
  end
endtask

// ------------------------------------------------------------------
// Training with pairs late by whole bits

// Stop the forwarded clock for 2 us, give the pairs their lags while it is stopped, and check that
// the link is ready within 1 ms of the clock's return and carries traffic.
task automatic train_with_lags(input string step, input int lags [16], input int late_phase_ps);
  int      buckets [$];
  realtime returned;
  bit      ok;

  progress($sformatf("%s: the forwarded clock stops while the lags change", step));
  fork
    u_dpu.stop_clock(2us);
    begin
      #(1us);
      foreach (lags[p]) begin
        u_dpu.delay_bits[p] = lags[p];
        if (lags[p] != 0) u_dpu.skew_ps[p] = late_phase_ps;
      end
    end
  join
  returned = $realtime;
  while (u_dpu.link_state == 2'd1 && $realtime - returned < 5us) #(100ns);
  check(u_dpu.link_state != 2'd1, $sformatf("%s: the link stayed ready after the clock stop", step));
  u_dpu.wait_ready(1ms - ($realtime - returned), ok);
  if (ok) progress($sformatf("%s: link ready %0.1f us after the clock returned", step, ($realtime - returned) / 1.0e6));
  check(ok, $sformatf("%s: the link was not ready within 1 ms of the clock's return", step));
  if (!ok) return;

  spread_buckets(buckets, 4, 36000);
  send_random(200, buckets);
  wait_drained(step);
endtask

// Put every pair back on time and retrain, so that the end of the test runs on a trained link.
task automatic train_without_lags();
  int lags [16] = '{default: 0};
  train_with_lags("no lag", lags, 0);
endtask

// pair 15 one word late at three data phases
task automatic test_train_late_pair();
  int lags [16] = '{default: 0};
  int phases_ps [3] = '{100, 600, 1100};
  lags[15] = 4;
  foreach (phases_ps[i])
    train_with_lags($sformatf("pair 15 4 bits late at %0d ps", phases_ps[i]), lags, phases_ps[i]);
  train_without_lags();
endtask

// pair 15 8, 9, 11 and 12 bits late
task automatic test_train_later_pair();
  int lags [16] = '{default: 0};
  int steps [4] = '{8, 9, 11, 12};
  foreach (steps[i]) begin
    lags[15] = steps[i];
    train_with_lags($sformatf("pair 15 %0d bits late", steps[i]), lags, 400);
  end
  train_without_lags();
endtask

// pair 14 one word late and pair 15 two words late
task automatic test_train_two_late_pairs();
  int lags [16] = '{default: 0};
  lags[14] = 4;
  lags[15] = 8;
  train_with_lags("pair 14 4 bits and pair 15 8 bits late", lags, 400);
  train_without_lags();
endtask

// ------------------------------------------------------------------
// Power-on reset with the forwarded clock stopped

// The forwarded clock stops, the reset pin is pulsed 3 us later, and the clock returns 30 us after
// the pin is released. RX_RETRAINS must then count the one training since the reset pin, and no
// operation from before the reset may come out of the receive FIFO. The first round stops the
// clock on an idle link, the others stop it just after the acceptance of a frame of eight
// descriptors, while its commit record has not yet been pushed.
task automatic test_por_with_clock_stopped();
  int          buckets [$];
  int          offsets_ns [3] = '{0, 56, 60};
  logic [15:0] seq;
  int          tags [$];
  realtime     crc_time;
  longint      retrains;

  spread_buckets(buckets, 4, 37000);
  foreach (offsets_ns[round]) begin
    string step;

    step = (offsets_ns[round] == 0) ? "idle link" :
                                      $sformatf("clock stopped %0d ns after the CRC word", offsets_ns[round]);
    send_random(200, buckets);
    wait_drained(step);

    // stop the clock on an idle link or just after a frame's acceptance
    if (offsets_ns[round] != 0) begin
      send_probe_frame(buckets, seq, tags, crc_time);
      #(crc_time + offsets_ns[round] * 1ns - $realtime);
    end
    u_dpu.clock_running = 1'b0;
    progress($sformatf("%s: forwarded clock stopped", step));
    #(3us);

    // pulse the reset pin, then start the clock 30 us after its release
    pin_reset();
    fork
      begin
        #(30us);
        u_dpu.clock_running = 1'b1;
        progress($sformatf("%s: forwarded clock runs again", step));
      end
    join_none
    release_reset_pin();
    start_from_zero_table();

    read_counter(RX_RETRAINS, retrains);
    progress($sformatf("%s: RX_RETRAINS reads %0d", step, retrains));
    check(retrains == 1, $sformatf("%s: RX_RETRAINS reads %0d after the one training since the reset pin",
                                   step, retrains));
    send_random(200, buckets);
    wait_drained(step);
  end
endtask

// ------------------------------------------------------------------
// Register read ignored under power-on reset

// The VERSION read lets the port capture STATUS as well. A STATUS read with the reset pin held low
// is ignored, so IO must stay released (all ones through the pull-ups) or read zero.
task automatic test_qspi_read_under_por();
  logic [31:0] live, value;

  u_host.read(REG_STATUS, live);
  progress($sformatf("STATUS %08h before the reset", live));
  u_host.read(REG_VERSION, value);
  check(value == 32'h0001_0000, $sformatf("VERSION reads %08h", value));

  u_sdram_a.allow_power_cycle = 1'b1;
  u_sdram_b.allow_power_cycle = 1'b1;
  allow_refresh_pause();
  rst_n = 1'b0;
  progress("reset pin held low");
  #(200ns);
  u_host.read(REG_STATUS, value);
  progress($sformatf("STATUS read under reset gives %08h", value));
  check(value == 32'hFFFF_FFFF || value == 32'h0,
        $sformatf("a STATUS read with the reset pin low gave %08h%s, not released IO or zero", value,
                  (value == live) ? ", the STATUS from before the reset" : ""));

  // release the reset pin, start up as usual and send traffic
  pin_reset();
  power_up();
  begin
    int buckets [$];
    spread_buckets(buckets, 4, 38000);
    send_random(100, buckets);
  end
endtask
