// DPU link model

`timescale 1ps/1ps

module dpu_model #(
  parameter logic [15:0] FIRST_RESULT_SEQ = 16'd0,
  parameter int          ACK_IDLE_WORDS   = 64
) (
  output logic        rx_clk_p,
  output logic [15:0] rx_data_p,
  input  logic        tx_clk_p,
  input  logic [7:0]  tx_data_p
);

  import tb_pkg::*;

  import "DPI-C" function void tbc_latency(input int tag, input real latency_ns, input real now_ns);

  // forwarded clock settings, changed by the test
  real drift_center_ppm = 0.0;
  real drift_swing_ppm  = 0.0;
  real drift_period_ps  = 20.0e6;
  int  skew_ps [16];
  int  delay_bits [16]  = '{default: 0};
  int  launch_offset_ps = 0;
  int  sample_delay_ps  = 0;
  bit  clock_running    = 1'b1;
  bit  enabled          = 1'b0;
  bit  verbose          = 1'b0;

  // transmit state
  link_op_t    pending [$];
  link_op_t    sent_log [$];
  logic [63:0] frame_out [$];
  int          frame_out_tag [$];
  logic [15:0] frame_seq        = 16'd0;
  logic [23:0] next_tag         = 24'd1;
  logic [15:0] sent_live_words  = 16'd0;
  int          training_index   = 0;
  int          idle_words       = 0;
  int          stall_words      = 0;
  int          crc_errors_to_send = 0;
  int          frames_to_lose   = 0;
  int          frames_to_repeat = 0;
  string       next_frame_fault = "";
  bit          resend_dropped   = 1'b1;
  int          max_payload_words = 16;
  int          frame_gap_words  = 0;
  bit          ack_dirty        = 1'b0;

  // per receive frame record, indexed by sequence number
  bit          frame_known   [bit [15:0]];
  bit          frame_dropped [bit [15:0]];
  int          frame_first   [bit [15:0]];
  int          frame_ops     [bit [15:0]];
  int          frame_words   [bit [15:0]];

  // receive state
  logic [1:0]  link_state      = 2'd0;
  logic [15:0] taken           = 16'd0;
  logic [15:0] accepted_seq    = 16'hFFFF;
  logic [15:0] result_ack      = FIRST_RESULT_SEQ - 16'd1;
  bit          result_gap      = 1'b0;
  bit          header_seen     = 1'b0;
  int          results_to_corrupt = 0;
  realtime     rx_stall_until  = 0;

  // CRC words sent so far, and when the last one left
  int          frame_ends = 0;
  realtime     frame_end_time = 0;

  // latency from the descriptor word at the pins to the CRC word of its result frame, by tag
  realtime     send_time [bit [23:0]];

  // answers slower than the miss limit, for the full-length runs to name
  event        slow_answer;
  int          slow_tags [$];
  realtime     slow_latencies [$];

  realtime     latency_max = 0;
  realtime     latency_sum = 0;
  int          latency_count = 0;

  // statistics
  int frames_sent, descriptors_sent, commands_sent, ack_frames_sent, training_words_sent;
  int crc_errors_sent, frames_lost, frames_reported_dropped, ops_resent;
  int result_frames_good, result_frames_bad, result_duplicates, result_gaps, status_frames;
  int drop_reports, results_seen, relocks, garbage_words, max_outstanding, frames_ignored;
  int results_table_error, descriptors_dropped, commands_dropped;
  int result_frames_skipped;
  longint result_payload_words, result_line_words, line_words_sent;
  logic [15:0] newest_result_seq = FIRST_RESULT_SEQ - 16'd1;

  // progress print
  function automatic void note(input string message);
    $display("[%0t ns] dpu: %s", $realtime / 1000.0, message);
  endfunction

  function automatic void fail(input string message);
    tbc_error($sformatf("dpu at %0t ns: %s", $realtime / 1000.0, message));
  endfunction

  // ------------------------------------------------------------------
  // Test interface

  function automatic link_op_t make_op(input int kind, input int bucket, input int length,
                                       input int precolor, input int committed, input int peak,
                                       input int profile);
    /* verilator no_inline_task */
    link_op_t op;
    op.kind = kind;
    op.bucket = bucket[22:0];
    op.length = length[13:0];
    op.precolor = precolor[1:0];
    op.tag = 24'd0;
    op.write_committed = committed[22:0];
    op.write_peak = peak[22:0];
    op.write_profile = profile[9:0];
    return op;
  endfunction

  function automatic void push_descriptor(input int bucket, input int length, input int precolor);
    pending.push_back(make_op(OP_DESC, bucket, length, precolor, 0, 0, 0));
  endfunction

  function automatic void push_write(input int bucket, input int committed, input int peak,
                                     input int profile);
    pending.push_back(make_op(OP_WRITE, bucket, 0, 0, committed, peak, profile));
  endfunction

  function automatic void push_read(input int bucket);
    pending.push_back(make_op(OP_READ, bucket, 0, 0, 0, 0, 0));
  endfunction

  function automatic void push_reserved_command(input int bucket);
    pending.push_back(make_op(OP_RESERVED, bucket, 0, 0, 0, 0, 0));
  endfunction

  function automatic void set_skews(input int max_skew_ps, input int offset_ps);
    launch_offset_ps = offset_ps;
    for (int p = 0; p < 16; p++) skew_ps[p] = (max_skew_ps > 0) ? $urandom_range(max_skew_ps, 0) : 0;
    if (offset_ps + max_skew_ps >= 1900) fail("launch offset plus skew must stay below one bit time");
  endfunction

  function automatic void set_drift(input real center_ppm, input real swing_ppm, input real period_us);
    drift_center_ppm = center_ppm;
    drift_swing_ppm  = swing_ppm;
    drift_period_ps  = period_us * 1.0e6;
  endfunction

  function automatic int outstanding_words();
    logic [15:0] d;
    d = sent_live_words - taken;
    return int'(d);
  endfunction

  function automatic bit idle_and_settled();
    return (pending.size() == 0) && (frame_out.size() == 0) && (tbc_open() == 0);
  endfunction

  // After a reset through the pin nothing sent is answered. Open operations are counted as
  // dropped and queued again, and every sequence number starts over.
  function automatic void restart_after_power_on();
    int requeued;
    requeued = 0;
    foreach (sent_log[i]) begin
      if (tbc_is_open(int'(sent_log[i].tag)) && resend_dropped) begin
        link_op_t op;
        op = sent_log[i];
        op.tag = 24'd0;
        pending.push_back(op);
        requeued++;
      end
    end
    note($sformatf("restart after power-on, %0d open operations dropped, %0d queued again",
                   tbc_power_on(), requeued));
    frame_out.delete();
    frame_out_tag.delete();
    crc_hot_count.delete();
    crc_due_ps.delete();
    sent_log.delete();
    frame_known.delete();
    frame_dropped.delete();
    frame_first.delete();
    frame_ops.delete();
    frame_words.delete();
    send_time.delete();
    frame_seq       = 16'd0;
    sent_live_words = 16'd0;
    taken           = 16'd0;
    accepted_seq    = 16'hFFFF;
    result_ack      = FIRST_RESULT_SEQ - 16'd1;
    newest_result_seq = FIRST_RESULT_SEQ - 16'd1;
    result_gap      = 1'b0;
    header_seen     = 1'b0;
    link_state      = 2'd0;
    ack_dirty       = 1'b0;
    idle_words      = 0;
    training_index  = 0;
  endfunction

  task automatic stop_clock(input realtime duration);
    note($sformatf("forwarded clock stops for %0t ns", duration / 1000.0));
    clock_running = 1'b0;
    #(duration);
    clock_running = 1'b1;
    note("forwarded clock runs again");
  endtask

  task automatic stall_transmit(input int words);
    note($sformatf("transmit stalls for %0d words", words));
    stall_words = words;
  endtask

  task automatic stall_receive(input realtime duration);
    note($sformatf("result frames ignored for %0t ns", duration / 1000.0));
    rx_stall_until = $realtime + duration;
  endtask

  task automatic wait_ready(input realtime limit, output bit ok);
    realtime start;
    start = $realtime;
    ok = 1'b0;
    while ($realtime - start < limit) begin
      if (header_seen && link_state == 2'd1) begin
        ok = 1'b1;
        return;
      end
      #(100ns);
    end
  endtask

  task automatic wait_settled(input realtime limit, output bit ok);
    realtime start;
    start = $realtime;
    ok = 1'b0;
    while ($realtime - start < limit) begin
      if (idle_and_settled()) begin
        ok = 1'b1;
        return;
      end
      #(200ns);
    end
  endtask

  function automatic void print_statistics();
    note($sformatf("sent %0d frames (%0d descriptors, %0d command words, %0d ack-only), %0d training words",
                   frames_sent, descriptors_sent, commands_sent, ack_frames_sent, training_words_sent));
    note($sformatf("injected %0d crc errors, lost %0d frames, %0d frames reported dropped, %0d ops resent",
                   crc_errors_sent, frames_lost, frames_reported_dropped, ops_resent));
    note($sformatf("received %0d good result frames, %0d bad, %0d ignored, %0d duplicates, %0d gaps, %0d after a gap, %0d status, %0d drop reports, %0d results",
                   result_frames_good, result_frames_bad, frames_ignored, result_duplicates, result_gaps,
                   result_frames_skipped, status_frames, drop_reports, results_seen));
    note($sformatf("outstanding %0d words, peak %0d, relocks %0d, stray words %0d",
                   outstanding_words(), max_outstanding, relocks, garbage_words));
    if (latency_count > 0)
      note($sformatf("result latency mean %0.0f ns, max %0.0f ns over %0d results",
                     latency_sum / latency_count / 1000.0, latency_max / 1000.0, latency_count));
  endfunction

  // ------------------------------------------------------------------
  // Paced descriptor stream

  // Every 1 / stream_frames_per_us microseconds the stream queues stream_per_frame descriptors at
  // once, so that they leave as one frame when the credit allows. The hot bucket takes hot_burst of
  // them every hot_period_ns, and the rivals of the hot bucket are queued together every
  // rival_period_ns. The other descriptors pick a bucket of stream_buckets at random.
  bit      stream_on            = 1'b0;
  int      stream_per_frame     = 16;
  real     stream_frames_per_us = 6.25;
  int      stream_queue_limit   = 2048;
  int      stream_buckets [$];
  int      hot_bucket           = -1;
  int      hot_burst            = 1;
  real     hot_period_ns        = 50.0;
  int      hot_rivals [$];
  real     rival_period_ns      = 0.0;

  longint  stream_frames, stream_descriptors, stream_hot, stream_rival_runs, stream_held;

  function automatic int stream_length();
    int draw;
    draw = $urandom_range(99, 0);
    return (draw < 45) ? $urandom_range(128, 64) : (draw < 95) ? $urandom_range(1518, 129)
                                                               : $urandom_range(9000, 1519);
  endfunction

  function automatic int stream_precolor();
    int draw;
    draw = $urandom_range(99, 0);
    return (draw < 70) ? 0 : (draw < 88) ? 1 : (draw < 98) ? 2 : 3;
  endfunction

  // queue one stream frame's descriptors and count them
  function automatic void send_stream_frame(input int buckets [$]);
    foreach (buckets[i]) push_descriptor(buckets[i], stream_length(), stream_precolor());
    stream_descriptors += buckets.size();
    stream_frames++;
  endfunction

  function automatic void queue_stream_frame(inout realtime next_hot, inout realtime next_rival);
    int buckets [$];
    int others;

    // hot bucket first, then the random ones, then a run of rivals when due
    while (hot_bucket >= 0 && next_hot <= $realtime) begin
      repeat (hot_burst) buckets.push_back(hot_bucket);
      stream_hot += hot_burst;
      next_hot += hot_period_ns * 1000.0;
    end
    others = stream_per_frame - buckets.size();
    if (rival_period_ns > 0.0 && next_rival <= $realtime) others -= hot_rivals.size();
    for (int i = 0; i < others && stream_buckets.size() != 0; i++)
      buckets.push_back(stream_buckets[$urandom_range(stream_buckets.size() - 1, 0)]);
    if (rival_period_ns > 0.0 && next_rival <= $realtime) begin
      foreach (hot_rivals[i]) buckets.push_back(hot_rivals[i]);
      stream_rival_runs++;
      next_rival += rival_period_ns * 1000.0;
    end

    send_stream_frame(buckets);
  endfunction

  // ------------------------------------------------------------------
  // Hot bucket shaped at the pins

  // With hot_shaped set, the stream's tick only makes a frame due. The frame is composed when its
  // header goes out, so that the time of its CRC word, at which its descriptors arrive, is known
  // exactly. A token bucket of hot_depth descriptors, filled at one per hot_token_ps, then sets how
  // many of the hot bucket's descriptors lead the frame: every whole token (hot_take of 0) or
  // bursts of exactly hot_take. With hot_take of 0 and hot_refill_frames set, the hot bucket
  // sends nothing after that many frames until the bucket is full again, so that full bursts recur.
  bit      hot_shaped        = 1'b0;
  int      hot_depth         = 7;
  longint  hot_token_ps      = 50000;
  int      hot_take          = 0;
  int      hot_refill_frames = 0;
  int      frames_due        = 0;
  realtime shaped_next_rival;
  longint  hot_level_ps, hot_level_at_ps;
  bit      hot_level_set     = 1'b0;
  bit      hot_refilling     = 1'b0;
  int      hot_frames_since_full;
  longint  hot_deferred;
  longint  hot_frames_by_count [17];

  // tokens, in ps of fill, that the bucket holds at time at_ps
  function automatic longint hot_level_at(input longint at_ps);
    longint level;
    if (!hot_level_set) return hot_depth * hot_token_ps;
    level = hot_level_ps + (at_ps - hot_level_at_ps);
    return (level > hot_depth * hot_token_ps) ? hot_depth * hot_token_ps : level;
  endfunction

  // hot descriptors that may lead a frame whose CRC word leaves at crc_ps
  function automatic int hot_offer(input longint crc_ps);
    longint level;
    int     whole;
    level = hot_level_at(crc_ps);
    whole = int'(level / hot_token_ps);
    if (hot_take > 0) return (whole >= hot_take) ? hot_take : 0;
    if (hot_refilling) begin
      if (whole < hot_depth) return 0;
      hot_refilling = 1'b0;
      hot_frames_since_full = 0;
    end
    hot_frames_since_full++;
    if (hot_refill_frames > 0 && hot_frames_since_full >= hot_refill_frames) hot_refilling = 1'b1;
    return whole;
  endfunction

  // take the tokens of the hot descriptors in a frame, and give the bucket of any beyond them to
  // another stream bucket
  function automatic void hot_spend(inout link_op_t ops [$], input longint crc_ps);
    longint level;
    int     count, allowed;
    count = 0;
    foreach (ops[i]) if (ops[i].kind == OP_DESC && int'(ops[i].bucket) == hot_bucket) count++;
    if (count == 0) return;
    level = hot_level_at(crc_ps);
    allowed = int'(level / hot_token_ps);
    for (int i = ops.size() - 1; i >= 0 && count > allowed; i--) begin
      if (ops[i].kind == OP_DESC && int'(ops[i].bucket) == hot_bucket) begin
        ops[i].bucket = 23'(stream_buckets[$urandom_range(stream_buckets.size() - 1, 0)]);
        count--;
        hot_deferred++;
        stream_hot--;
      end
    end
    hot_level_ps = level - count * hot_token_ps;
    hot_level_at_ps = crc_ps;
    hot_level_set = 1'b1;
    hot_frames_by_count[count > 16 ? 16 : count]++;
  endfunction

  // one due frame of the stream, hot descriptors first and a run of rivals last when due
  function automatic void compose_stream_frame();
    int buckets [$];
    int take, rivals;
    bit rival_due;

    frames_due--;
    take = (hot_bucket >= 0) ? hot_offer(crc_time_ps(stream_per_frame)) : 0;
    repeat (take) buckets.push_back(hot_bucket);
    stream_hot += take;
    rival_due = rival_period_ns > 0.0 && shaped_next_rival <= $realtime;
    rivals = rival_due ? hot_rivals.size() : 0;
    while (buckets.size() < stream_per_frame - rivals && stream_buckets.size() != 0)
      buckets.push_back(stream_buckets[$urandom_range(stream_buckets.size() - 1, 0)]);
    if (rival_due) begin
      foreach (hot_rivals[i]) buckets.push_back(hot_rivals[i]);
      stream_rival_runs++;
      shaped_next_rival += rival_period_ns * 1000.0;
    end

    send_stream_frame(buckets);
  endfunction

  // ------------------------------------------------------------------
  // Arrival limit at the pins

  // Every descriptor of a frame arrives when the frame's CRC word leaves. For each arrival of the
  // hot bucket, limit_excess_ps holds the largest count over any interval that ends there, less
  // the interval's length at limit_token_ps per descriptor, in ps of fill. The interface's limit
  // (limit_burst + T / limit_token_ps descriptors in any interval T) is broken exactly when it
  // passes limit_burst descriptors.
  int      limit_burst     = 7;
  longint  limit_token_ps  = 50000;
  longint  limit_excess_ps = 0;
  longint  limit_last_ps   = 0;
  longint  limit_peak_ps   = 0;
  longint  limit_arrivals  = 0;
  longint  limit_breaks    = 0;
  longint  crc_time_misses = 0;
  int      crc_hot_count [$];
  longint  crc_due_ps [$];

  function automatic void limit_arrival(input int count);
    longint now_ps, gap;
    now_ps = longint'($realtime);
    gap = now_ps - limit_last_ps;
    limit_excess_ps = ((limit_excess_ps > gap) ? limit_excess_ps - gap : 0) + count * limit_token_ps;
    limit_last_ps = now_ps;
    limit_arrivals += count;
    if (limit_excess_ps > limit_peak_ps) limit_peak_ps = limit_excess_ps;
    if (limit_excess_ps > limit_burst * limit_token_ps) begin
      limit_breaks++;
      if (limit_breaks <= 10)
        note($sformatf("bucket %0d: %0.3f descriptors above the rate in an interval ending here, limit %0d",
                       hot_bucket, real'(limit_excess_ps) / limit_token_ps, limit_burst));
    end
  endfunction

  initial begin
    realtime next_frame, next_hot, next_rival;
    forever begin
      wait (stream_on);
      next_frame = $realtime;
      next_hot = $realtime;
      next_rival = $realtime + rival_period_ns * 1000.0;
      note($sformatf("stream of %0d descriptors per frame at %0.3f frames/us (%0.1f M/s) starts",
                     stream_per_frame, stream_frames_per_us, stream_per_frame * stream_frames_per_us));
      shaped_next_rival = next_rival;
      while (stream_on) begin
        // hold back while the DPU's own queue is full
        if (pending.size() > stream_queue_limit || frames_due > 2) stream_held++;
        else if (hot_shaped) frames_due++;
        else queue_stream_frame(next_hot, next_rival);
        next_frame += 1.0e6 / stream_frames_per_us;
        #(next_frame - $realtime);
      end
      frames_due = 0;
      note($sformatf("stream stops after %0d frames, %0d descriptors, %0d held back",
                     stream_frames, stream_descriptors, stream_held));
    end
  end

  // ------------------------------------------------------------------
  // Forwarded clock and serialiser

  logic [15:0] launch_bits;
  event        launch;

  function automatic real half_period_ps(input real now_ps);
    real position, ppm;
    position = now_ps / drift_period_ps;
    position = position - $floor(position);
    ppm = drift_center_ppm + drift_swing_ppm * ((position < 0.5) ? (4.0 * position - 1.0)
                                                                  : (3.0 - 4.0 * position));
    return 2000.0 / (1.0 + ppm * 1.0e-6);
  endfunction

  initial verbose = $test$plusargs("dpu_verbose");

  // time of the edge being taken, in ps
  real clock_edge_ps = 0.0;

  // time at which the CRC word of a frame of `words` payload words starting on this edge leaves
  function automatic longint crc_time_ps(input int words);
    real at_ps;
    at_ps = clock_edge_ps;
    repeat (4 * (words + 1)) at_ps = at_ps + half_period_ps(at_ps);
    return longint'(at_ps);
  endfunction

  initial begin
    real         next_edge;
    int          slot;
    logic [63:0] word;

    rx_clk_p  = 1'b0;
    word      = RX_IDLE;
    slot      = 0;
    next_edge = 0.0;
    for (int p = 0; p < 16; p++) skew_ps[p] = 0;

    forever begin
      // hold while stopped
      if (!clock_running) begin
        if (frame_out.size() != 0) begin
          note("frame in flight cut by the clock stop");
          frame_out.delete();
          frame_out_tag.delete();
          crc_hot_count.delete();
          crc_due_ps.delete();
        end
        wait (clock_running);
        next_edge = $realtime;
        slot = 0;
      end

      next_edge = next_edge + half_period_ps(next_edge);
      #(next_edge - $realtime);
      clock_edge_ps = next_edge;
      rx_clk_p = ~rx_clk_p;

      // take a new word every fourth edge
      if (slot == 0) word = next_word();
      for (int p = 0; p < 16; p++) launch_bits[p] = word[4 * p + 3 - slot];
      ->launch;
      slot = (slot + 1) % 4;
    end
  end

  // per-pair launch with its own skew, and a lag of whole bits where the test sets one
  for (genvar p = 0; p < 16; p++) begin : g_pair
    logic        pair_out = 1'b0;
    logic [31:0] pair_history = '0;
    assign rx_data_p[p] = pair_out;

    always begin
      logic value;
      @(launch);
      pair_history = {pair_history[30:0], launch_bits[p]};
      value = pair_history[delay_bits[p]];
      #(launch_offset_ps + skew_ps[p]);
      pair_out = value;
    end
  end

  // ------------------------------------------------------------------
  // Transmit words and frames

  function automatic logic [63:0] next_word();
    if (!enabled) return RX_IDLE;
    if (frame_out.size() != 0) return launch_word();

    if (stall_words > 0) begin
      stall_words--;
      return RX_IDLE;
    end

    // train until the FPGA reports ready
    if (!header_seen || link_state != 2'd1) begin
      logic [63:0] pattern;
      pattern = (training_index % 8 == 0) ? TRAIN_MARK : TRAIN_FILL;
      training_index++;
      training_words_sent++;
      return pattern;
    end
    training_index = 0;

    if (idle_words >= frame_gap_words) begin
      if (frames_due > 0 && pending.size() == 0) compose_stream_frame();
      build_frame();
    end
    if (frame_out.size() != 0) begin
      idle_words = 0;
      return launch_word();
    end
    idle_words++;
    return RX_IDLE;
  endfunction

  // take the next frame word and note when an operation's first word reaches the pins
  function automatic logic [63:0] launch_word();
    int tag;
    tag = frame_out_tag.pop_front();
    if (tag >= 0) send_time[tag[23:0]] = $realtime;

    // a CRC word brings its frame's descriptors
    if (tag == -2) begin
      frame_ends++;
      frame_end_time = $realtime;
      if (longint'($realtime) != crc_due_ps.pop_front()) crc_time_misses++;
      if (crc_hot_count[0] > 0) limit_arrival(crc_hot_count[0]);
      void'(crc_hot_count.pop_front());
    end
    line_words_sent++;
    return frame_out.pop_front();
  endfunction

  function automatic int op_words(input link_op_t op);
    return (op.kind == OP_DESC) ? 1 : 2;
  endfunction

  function automatic void build_frame();
    link_op_t    ops [$];
    logic [2:0]  frame_type;
    int          words;
    int          room;
    logic [63:0] header;
    logic [31:0] crc;
    logic [63:0] payload [$];
    int          payload_tag [$];
    logic [63:0] crc_word;

    // gather operations of one class within the credit
    words = 0;
    room  = CREDIT_WORDS - outstanding_words();
    if (room < 0) room = 0;
    if (pending.size() != 0) begin
      frame_type = (pending[0].kind == OP_DESC) ? 3'd0 : 3'd1;
      while (pending.size() != 0) begin
        link_op_t op;
        op = pending[0];
        if ((op.kind == OP_DESC) != (frame_type == 3'd0)) break;
        if (words + op_words(op) > max_payload_words || words + op_words(op) > room) break;
        void'(pending.pop_front());
        op.tag = next_tag;
        next_tag = (next_tag == 24'hFF_FFFF) ? 24'd1 : next_tag + 24'd1;
        ops.push_back(op);
        words += op_words(op);
      end
    end

    // keep the hot bucket within its tokens
    if (hot_shaped && hot_bucket >= 0 && words != 0) hot_spend(ops, crc_time_ps(words));

    // send an ack-only frame when idle or when the ack moved
    if (words == 0) begin
      if (!(ack_dirty || idle_words >= ACK_IDLE_WORDS)) return;
      frame_type = 3'd2;
      ack_frames_sent++;
    end

    // payload words
    foreach (ops[i]) begin
      payload_tag.push_back(int'(ops[i].tag));
      if (ops[i].kind == OP_DESC) begin
        payload.push_back(descriptor_word(ops[i]));
        descriptors_sent++;
      end else begin
        payload.push_back(command_word0(ops[i]));
        payload.push_back(command_word1(ops[i]));
        payload_tag.push_back(-1);
        commands_sent += 2;
      end
    end

    // break the framing of one frame when asked, keeping its CRC good
    if (next_frame_fault == "reserved_type" && words != 0) begin
      frame_type = 3'd5;
      note($sformatf("frame %0d goes out with a reserved type", frame_seq));
      next_frame_fault = "";
    end else if (next_frame_fault == "odd_commands" && frame_type == 3'd1) begin
      void'(payload.pop_back());
      void'(payload_tag.pop_back());
      words--;
      note($sformatf("frame %0d goes out with %0d command words", frame_seq, words));
      next_frame_fault = "";
    end

    // header and CRC
    header = {SOF_MARK, frame_type, 5'(words), frame_seq, result_ack, result_gap, 15'd0};
    ack_dirty = 1'b0;
    crc = 32'hFFFF_FFFF;
    crc = crc32c_word64(crc, header);
    foreach (payload[i]) crc = crc32c_word64(crc, payload[i]);
    crc = ~crc;
    crc_word = {~crc, crc};
    if (crc_errors_to_send > 0) begin
      crc_errors_to_send--;
      crc_errors_sent++;
      crc_word[0] = ~crc_word[0];
      crc_word[32] = ~crc_word[32];
    end

    // record the frame for drop reports
    frame_known[frame_seq]   = 1'b1;
    frame_dropped[frame_seq] = 1'b0;
    frame_first[frame_seq]   = sent_log.size();
    frame_ops[frame_seq]     = ops.size();
    frame_words[frame_seq]   = words;
    foreach (ops[i]) begin
      sent_log.push_back(ops[i]);
      tbc_sent(ops[i].kind, int'(ops[i].bucket), int'(ops[i].length), int'(ops[i].precolor),
               int'(ops[i].tag), int'(ops[i].write_committed), int'(ops[i].write_peak),
               int'(ops[i].write_profile));
    end
    sent_live_words += 16'(words);
    if (outstanding_words() > max_outstanding) max_outstanding = outstanding_words();
    if (outstanding_words() > CREDIT_WORDS) fail("credit rule broken by the model itself");
    frame_seq++;
    frames_sent++;

    // lose the frame on the wire when asked
    if (frames_to_lose > 0) begin
      frames_to_lose--;
      frames_lost++;
      return;
    end
    frame_out.push_back(header);
    frame_out_tag.push_back(-1);
    foreach (payload[i]) begin
      frame_out.push_back(payload[i]);
      frame_out_tag.push_back(payload_tag[i]);
    end
    frame_out.push_back(crc_word);
    frame_out_tag.push_back(-2);
    crc_due_ps.push_back(crc_time_ps(words));
    crc_hot_count.push_back(0);
    foreach (ops[i])
      if (ops[i].kind == OP_DESC && int'(ops[i].bucket) == hot_bucket && hot_bucket >= 0) crc_hot_count[$]++;

    // send the same frame again, which the receiver must discard as a duplicate
    if (frames_to_repeat > 0) begin
      frames_to_repeat--;
      frame_out.push_back(header);
      foreach (payload[i]) frame_out.push_back(payload[i]);
      frame_out.push_back(crc_word);
      while (frame_out_tag.size() < frame_out.size()) frame_out_tag.push_back(-1);
      note($sformatf("frame %0d sent twice", frame_seq - 16'd1));
    end
  endfunction

  // ------------------------------------------------------------------
  // Result deserialiser

  logic [3:0] pair_shift [8];
  int         bit_count    = 0;
  int         idle_run [4] = '{0, 0, 0, 0};
  int         locked_phase = -1;

  always @(tx_clk_p) begin
    logic [31:0] word;
    int          phase;

    #(sample_delay_ps);
    for (int p = 0; p < 8; p++) pair_shift[p] = {pair_shift[p][2:0], tx_data_p[p]};
    for (int p = 0; p < 8; p++) word[4 * p +: 4] = pair_shift[p];
    phase = bit_count % 4;
    bit_count++;

    // lock to the phase that shows idle words
    if (word == TX_IDLE) idle_run[phase]++;
    else idle_run[phase] = 0;
    if (phase != locked_phase && idle_run[phase] >= 8) begin
      if (locked_phase >= 0) relocks++;
      note($sformatf("result link locked at bit phase %0d", phase));
      locked_phase = phase;
      parse_reset();
    end
    if (phase == locked_phase) receive_word(word);
  end

  // ------------------------------------------------------------------
  // Result frames

  typedef enum int { HUNT, PAYLOAD, CHECK } parse_state_e;

  parse_state_e parse_state = HUNT;
  logic [31:0]  header, rx_crc;
  logic [31:0]  rx_payload [$];
  int           rx_count;
  bit           rx_corrupted;

  // Without a known frame boundary every word that could be a header starts a candidate frame,
  // followed to its CRC word. The last 40 words are kept, so that a candidate's payload can be
  // taken from them when its CRC passes. Words are numbered from 1, and recent[0] is word
  // recent_first.
  bit           in_step = 1'b1;
  longint       word_index, lost_at_word;
  longint       recent_first = 1;
  logic [31:0]  recent [$];
  longint       candidate_start [$];
  logic [31:0]  candidate_crc [$];
  int           candidate_left [$];
  int           headers_to_corrupt = 0;
  int           boundary_losses, boundary_finds, boundary_words_max, idle_while_lost;

  function automatic void parse_reset();
    parse_state = HUNT;
    rx_payload.delete();
    in_step = 1'b1;
    candidate_start.delete();
    candidate_crc.delete();
    candidate_left.delete();
  endfunction

  function automatic bit legal_header(input logic [31:0] word);
    return word[31:28] == TX_MARK && word[27:26] != 2'd3 && (word[27:26] != 2'd2 || word[23:19] == 5'd0);
  endfunction

  function automatic void lose_boundary();
    in_step = 1'b0;
    boundary_losses++;
    lost_at_word = word_index;
    candidate_start.delete();
    candidate_crc.delete();
    candidate_left.delete();
  endfunction

  function automatic void receive_word(input logic [31:0] word_in);
    logic [31:0] word;
    word = word_in;
    word_index++;
    recent.push_back(word);
    if (recent.size() > 40) begin
      void'(recent.pop_front());
      recent_first++;
    end
    if (!in_step) begin
      find_boundary(word);
      return;
    end
    case (parse_state)
      HUNT: begin
        if (word[31:28] == TX_MARK) begin
          // change the count of a results header when asked, so that the frame boundary is lost
          if (headers_to_corrupt > 0 && word[27:26] == 2'd0) begin
            headers_to_corrupt--;
            word[22] = ~word[22];
            note($sformatf("changing the count of result frame %0d from %0d to %0d",
                           frame_number(word[18:11]), int'(word_in[23:19]) + 1, int'(word[23:19]) + 1));
          end
          header = word;
          rx_crc = crc32c_word32(32'hFFFF_FFFF, word);
          rx_corrupted = 1'b0;
          rx_payload.delete();
          rx_count = int'(header[23:19]) + 1;
          if (!legal_header(word)) begin
            result_frames_bad++;
            frame_error();
            lose_boundary();
          end else begin
            parse_state = PAYLOAD;
          end
        end else if (word != TX_IDLE) begin
          garbage_words++;
          lose_boundary();
        end
      end
      PAYLOAD: begin
        // corrupt one bit of a numbered frame when asked
        if (results_to_corrupt > 0 && rx_payload.size() == 0 && header[27:26] != 2'd2) begin
          results_to_corrupt--;
          word[3] = ~word[3];
          rx_corrupted = 1'b1;
          note($sformatf("corrupting result frame %0d", frame_number(header[18:11])));
        end
        rx_payload.push_back(word);
        rx_crc = crc32c_word32(rx_crc, word);
        if (rx_payload.size() == rx_count) parse_state = CHECK;
      end
      CHECK: begin
        parse_state = HUNT;
        if (word != ~rx_crc) begin
          result_frames_bad++;
          if (!rx_corrupted) note($sformatf("result frame with bad CRC (header %08h)", header));
          frame_error();
          lose_boundary();
        end else begin
          if (rx_corrupted) fail("a corrupted result frame passed the CRC check");
          result_frames_good++;
          result_line_words += 2 + rx_payload.size();
          frame_good();
        end
      end
    endcase
  endfunction

  // Follow every candidate one word on, keep the first whose CRC word matches, then start a
  // candidate at this word if it could be a header.
  function automatic void find_boundary(input logic [31:0] word);
    longint      kept_start [$];
    logic [31:0] kept_crc [$];
    int          kept_left [$];
    if (word == TX_IDLE) idle_while_lost++;
    foreach (candidate_start[i]) begin
      if (candidate_left[i] > 0) begin
        kept_start.push_back(candidate_start[i]);
        kept_crc.push_back(crc32c_word32(candidate_crc[i], word));
        kept_left.push_back(candidate_left[i] - 1);
      end else if (word == ~candidate_crc[i]) begin
        take_candidate(candidate_start[i]);
        return;
      end
    end
    candidate_start = kept_start;
    candidate_crc   = kept_crc;
    candidate_left  = kept_left;
    if (legal_header(word)) begin
      candidate_start.push_back(word_index);
      candidate_crc.push_back(crc32c_word32(32'hFFFF_FFFF, word));
      candidate_left.push_back(int'(word[23:19]) + 1);
    end
  endfunction

  function automatic void take_candidate(input longint start);
    int          first, count;
    logic [31:0] check_crc;
    first  = int'(start - recent_first);
    header = recent[first];
    count  = int'(header[23:19]) + 1;
    rx_payload.delete();
    for (int i = 1; i <= count; i++) rx_payload.push_back(recent[first + i]);

    // the kept words must be the frame whose CRC passed
    check_crc = crc32c_word32(32'hFFFF_FFFF, header);
    foreach (rx_payload[i]) check_crc = crc32c_word32(check_crc, rx_payload[i]);
    if (recent[first + count + 1] != ~check_crc || first + count + 2 != recent.size())
      fail($sformatf("candidate frame at word %0d does not match the words kept", start));
    in_step = 1'b1;
    parse_state = HUNT;
    candidate_start.delete();
    candidate_crc.delete();
    candidate_left.delete();
    boundary_finds++;
    if (int'(word_index - lost_at_word) > boundary_words_max) boundary_words_max = int'(word_index - lost_at_word);
    note($sformatf("frame boundary found again %0d words after it was lost", word_index - lost_at_word));
    result_frames_good++;
    result_line_words += 2 + rx_payload.size();
    frame_good();
  endfunction

  // The header carries bits 7:0 of the frame number. Every frame on the line lies within 127
  // behind and 128 ahead of the last frame taken, so the nearest such number is the frame's.
  function automatic logic [15:0] frame_number(input logic [7:0] low);
    logic [7:0] ahead;
    ahead = low - result_ack[7:0];
    return (ahead <= 8'd128) ? result_ack + 16'(ahead) : result_ack + 16'(ahead) - 16'd256;
  endfunction

  function automatic void frame_error();
    if (!result_gap) ack_dirty = 1'b1;
    result_gap = 1'b1;
  endfunction

  function automatic void frame_good();
    logic [1:0]  new_state;
    logic [15:0] seq;
    int          ahead;

    // header fields apply to every good frame, and the taken count is 11 bits of the words sent
    new_state = header[25:24];
    if (!header_seen || new_state != link_state)
      note($sformatf("link state %0d -> %0d", header_seen ? int'(link_state) : -1, new_state));
    header_seen  = 1'b1;
    link_state   = new_state;
    taken        = sent_live_words - 16'(11'(sent_live_words[10:0] - header[10:0]));
    if (outstanding_words() > CREDIT_WORDS)
      fail($sformatf("taken %0d is beyond the %0d live words sent", header[10:0], sent_live_words));

    // track the highest numbered frame, taken or not
    seq = frame_number(header[18:11]);
    if (header[27:26] != 2'd2 && seq_ahead(seq, newest_result_seq) < 32768) newest_result_seq = seq;

    if ($realtime < rx_stall_until) begin
      if (header[27:26] != 2'd2) frames_ignored++;
      return;
    end

    // a status frame repeats the last numbered frame sent, which shows a lost final frame
    ahead = seq_ahead(seq, result_ack);
    if (header[27:26] == 2'd2) begin
      status_frames++;
      accepted_seq = rx_payload[0][31:16];
      if (ahead > 0 && ahead < 32768) begin
        if (!result_gap) result_gaps++;
        frame_error();
      end
      return;
    end

    // numbered frames are taken in unbroken order
    if (ahead == 0 || ahead >= 32768) begin
      result_duplicates++;
      return;
    end
    if (ahead > 1) begin
      result_frames_skipped++;
      if (!result_gap) begin
        result_gaps++;
        if (verbose) note($sformatf("result gap: frame %0d after %0d", seq, result_ack));
      end
      frame_error();
      return;
    end
    result_ack = seq;
    result_gap = 1'b0;
    ack_dirty  = 1'b1;

    if (header[27:26] == 2'd0) take_results();
    else take_drop_report();
  endfunction

  function automatic void take_results();
    int i;
    i = 0;
    result_payload_words += rx_payload.size();
    while (i < rx_payload.size()) begin
      logic [31:0] word;
      word = rx_payload[i];
      results_seen++;
      if (word[27:26] == 2'd1) results_table_error++;
      if (send_time.exists(word[23:0])) begin
        realtime latency;
        latency = $realtime - send_time[word[23:0]];
        send_time.delete(word[23:0]);
        latency_sum += latency;
        latency_count++;
        if (latency > latency_max) latency_max = latency;
        tbc_latency(int'(word[23:0]), latency / 1000.0, $realtime / 1000.0);
        if (latency > 5us) begin
          slow_tags.push_back(int'(word[23:0]));
          slow_latencies.push_back(latency);
          -> slow_answer;
        end
      end
      if (word[31:28] == 4'd2) begin
        if (i + 4 >= rx_payload.size()) begin
          fail($sformatf("table read result %08h without its four data words", word));
          return;
        end
        tbc_result(int'(word), 1, int'(rx_payload[i + 1]), int'(rx_payload[i + 2]),
                   int'(rx_payload[i + 3]), int'(rx_payload[i + 4]));
        i += 5;
      end else begin
        tbc_result(int'(word), 0, 0, 0, 0, 0);
        i++;
      end
    end
  endfunction

  function automatic void take_drop_report();
    foreach (rx_payload[i]) begin
      logic [15:0] first, last, seq;
      int          span;
      first = rx_payload[i][31:16];
      last  = rx_payload[i][15:0];
      span  = seq_ahead(last, first);
      drop_reports++;
      note($sformatf("drop report for receive frames %0d to %0d", first, last));
      if (span >= 32768) begin
        fail($sformatf("drop report range %0d..%0d is reversed", first, last));
        continue;
      end
      seq = first;
      for (int n = 0; n <= span; n++) begin
        drop_frame(seq);
        seq++;
      end
    end
  endfunction

  function automatic void drop_frame(input logic [15:0] seq);
    if (!frame_known.exists(seq)) begin
      fail($sformatf("drop report names frame %0d, which was never sent", seq));
      return;
    end
    if (frame_dropped[seq]) begin
      fail($sformatf("frame %0d reported dropped twice", seq));
      return;
    end
    frame_dropped[seq] = 1'b1;
    frames_reported_dropped++;
    sent_live_words -= 16'(frame_words[seq]);
    for (int k = 0; k < frame_ops[seq]; k++) begin
      link_op_t op;
      op = sent_log[frame_first[seq] + k];
      tbc_dropped(int'(op.tag));
      if (op.kind == OP_DESC) descriptors_dropped++;
      else commands_dropped++;
      if (resend_dropped) begin
        op.tag = 24'd0;
        pending.push_back(op);
        ops_resent++;
      end
    end
  endfunction

endmodule
