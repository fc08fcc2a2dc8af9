// Receive reset against receive clock edges

// ------------------------------------------------------------------
// rx_rst against rx_clk edges

// The registers that survive an rx reset take the framer's outputs, so an rx reset that rises
// between two edges of a running rx_clk lands inside their setup window. Every rise of rx_rst is
// therefore compared with the last rising edge of rx_clk. A rise more than 1 ns after that edge,
// with the edge less than 50 ns old and power-on reset low, fails. A clock without an edge in the
// last 50 ns counts as stopped.
realtime rx_clk_edge_time = 0;
int      rx_clk_edges = 0;
bit      rx_clk_accepted = 1'b0;
event    rx_clk_edge_seen;

realtime rx_rst_rise_time = 0;
realtime rx_rst_rise_after = 0;
int      rx_rst_rises_running = 0;
int      rx_rst_rises_stopped = 0;
int      rx_rst_rises_por = 0;
int      rx_rst_between = 0;

// link state down at the receive link's output, and the link state in the result headers
realtime rx_down_time = 0;
realtime dpu_left_ready_time = 0;

`ifndef TB_NETLIST
always @(posedge dut.u_rx_link.rx_clk) begin
  rx_clk_edge_time = $realtime;
  rx_clk_edges++;
  rx_clk_accepted = dut.u_rx_link.stat_accepted && dut.u_rx_link.stat_count == 5'd8;
  -> rx_clk_edge_seen;
end

always @(posedge dut.u_rx_link.rx_rst) begin
  realtime after;
  after = $realtime - rx_clk_edge_time;
  rx_rst_rise_time = $realtime;
  rx_rst_rise_after = after;
  if (dut.u_rx_link.por) begin
    rx_rst_rises_por++;
  end else if (rx_clk_edges == 0 || after > 50ns) begin
    rx_rst_rises_stopped++;
  end else begin
    rx_rst_rises_running++;
    if (after > 1ns) begin
      rx_rst_between++;
      if (rx_rst_between <= 3)
        check(1'b0, $sformatf("rx_rst rose %0.2f ns after an rx_clk edge, between two edges of the running rx_clk (edge %0d)",
                              after / 1000.0, rx_clk_edges));
    end
  end
end

// The state is a core_clk register, so the edge on which it is first seen down is the one after
// its change.
realtime core_edge_before = 0;
bit      core_saw_down = 1'b0;

always @(posedge dut.u_rx_link.core_clk) begin
  if (dut.u_rx_link.link_state == policer_pkg::LINK_DOWN && !core_saw_down) rx_down_time = core_edge_before;
  core_saw_down = dut.u_rx_link.link_state == policer_pkg::LINK_DOWN;
  core_edge_before = $realtime;
end
`endif

always @(u_dpu.link_state)
  if (u_dpu.link_state != 2'd1) dpu_left_ready_time = $realtime;

// ------------------------------------------------------------------
// Clock stop at a word end

// The forwarded clock stops after the last edge of a word, so that a clock back before the loss is
// detected carries on with the next word and keeps the word alignment. Of the word ends after the
// current rx_clk edge, the first whose last rx_clk edge has a count of RX_STOP_PHASE modulo 4 is
// taken, because rx_clk / 8 toggles every fourth edge and the time to the detection depends on
// it. Call this right after an rx_clk edge. word_start is the first edge of any word sent since the
// clock last started.
localparam int RX_STOP_PHASE = 0;

task automatic stop_at_word_end(input realtime word_start);
  realtime current, boundary;
  int      count, later;

  current = rx_clk_edge_time;
  count = rx_clk_edges;

  // The model stops after the edge that follows the flag, so the flag is cleared 3 ns before the
  // next word, between the third and the last edge of the word.
  boundary = word_start + 8ns * $ceil((current + 3.5ns - word_start) / 8ns);
  forever begin
    later = int'($floor((boundary - 2ns - current + 0.5ns) / 8ns));
    if ((count + later) % 4 == RX_STOP_PHASE) break;
    boundary += 8ns;
  end
  #(boundary - 3ns - $realtime);
  u_dpu.clock_running = 1'b0;
  #(4ns);
endtask

// ------------------------------------------------------------------
// One stop beside an acceptance

// A frame of eight descriptors is sent, and the forwarded clock stops at the first suitable word
// end after its acceptance. With measure set, the clock stays stopped until the link state goes
// down and returns 1 us later, and the delay from the last rx_clk edge to that state is kept.
// Otherwise the clock returns offset_ns after the moment at which that delay predicts the loss.
realtime rx_loss_delay = 0;
int      rx_runs_detected_after_return = 0;
int      rx_runs_undetected = 0;

task automatic rx_stop_run(input string step, input int buckets [$], input bit measure, input int offset_ns,
                           output bit good);
  logic [15:0] seq;
  int          tags [$];
  realtime     crc_time, last_edge, returned, down_before, rise_before, left_before;
  int          accept_edge, last_count;
  bit          accepted, detected, ok;
  string       rise;

  good = 1'b0;
  send_probe_frame(buckets, seq, tags, crc_time);

  // wait for the frame's acceptance
  accepted = 1'b0;
  accept_edge = 0;
  while (!accepted && $realtime - crc_time < 500ns) begin
    @(rx_clk_edge_seen);
    accepted = rx_clk_accepted;
  end
  check(accepted, $sformatf("%s: frame %0d was not accepted within 500 ns of its CRC word", step, seq));
  if (!accepted) return;
  accept_edge = rx_clk_edges;

  // stop the clock
  down_before = rx_down_time;
  rise_before = rx_rst_rise_time;
  left_before = dpu_left_ready_time;
  stop_at_word_end(crc_time);
  last_edge = rx_clk_edge_time;
  last_count = rx_clk_edges;
  check(rx_clk_edges % 4 == RX_STOP_PHASE,
        $sformatf("%s: the last rx_clk edge before the stop is edge %0d, not of phase %0d", step, rx_clk_edges,
                  RX_STOP_PHASE));

  // let it return after the loss, or at the offset from the predicted loss
  if (measure) begin
    while (rx_down_time == down_before && $realtime - last_edge < 3us) #(1ns);
    check(rx_down_time != down_before, $sformatf("%s: link state not down 3 us after the clock stopped", step));
    if (rx_down_time == down_before) return;
    rx_loss_delay = rx_down_time - last_edge;
    progress($sformatf("%s: link state down %0.1f ns after the last rx_clk edge, rx_rst %0.1f ns after it",
                       step, rx_loss_delay / 1000.0,
                       (rx_rst_rise_time != rise_before) ? (rx_rst_rise_time - last_edge) / 1000.0 : -1.0));
    returned = rx_down_time + 1us;
  end else begin
    returned = last_edge + rx_loss_delay + offset_ns * 1ns;
  end
  #(returned - $realtime);
  u_dpu.clock_running = 1'b1;

  // report what the receiver did
  #(2us);
  detected = rx_down_time != down_before;
  if (rx_rst_rise_time == rise_before) rise = "rx_rst stayed low";
  else if (rx_rst_rise_time < returned)
    rise = $sformatf("rx_rst rose %0.1f ns before the return", (returned - rx_rst_rise_time) / 1000.0);
  else rise = $sformatf("rx_rst rose %0.1f ns after the return, %0.2f ns after an rx_clk edge",
                        (rx_rst_rise_time - returned) / 1000.0, rx_rst_rise_after / 1000.0);
  progress($sformatf("%s: accepted %0d edges before the last, clock back after %0.1f ns, %s, %s", step,
                     last_count - accept_edge, (returned - last_edge) / 1000.0,
                     !detected ? "link not down" :
                       (rx_down_time < returned) ? $sformatf("link down %0.1f ns before the return", (returned - rx_down_time) / 1000.0)
                                                 : $sformatf("link down %0.1f ns after the return", (rx_down_time - returned) / 1000.0),
                     rise));
  if (detected && rx_down_time > returned) rx_runs_detected_after_return++;
  if (!detected) rx_runs_undetected++;

  // the link must be ready again, after training if the loss was detected
  if (detected) begin
    while (dpu_left_ready_time == left_before && $realtime - returned < 7us) #(100ns);
    check(dpu_left_ready_time != left_before,
          $sformatf("%s: the loss was detected but the result headers stayed ready", step));
  end
  u_dpu.wait_ready(1ms - ($realtime - returned), ok);
  check(ok, $sformatf("%s: the link was not ready within 1 ms of the clock's return", step));
  if (!ok) return;

  check_probe_frame(step, buckets, seq, tags, good);
endtask

// ------------------------------------------------------------------
// Forwarded clock back just before the loss is detected

// One stop measures the delay from the last rx_clk edge to the detected loss. The clock then
// returns every 5 ns from 110 ns before the predicted loss to 20 ns after it, each time right after
// a frame's acceptance. The link state goes down one core cycle after rx_rst can rise, so the sweep
// covers the last 100 ns before the rx reset. It ends at the first run whose frame or link fails,
// because a lost frame's lag carries into every later run.
task automatic test_rx_reset_on_edges();
  int buckets [$];
  int runs;
  bit good;

`ifdef TB_NETLIST
  check(1'b0, "the rx_clk, rx_rst and link state probes are left out of the netlist build");
`else
  spread_buckets(buckets, 2, 38000);
  foreach (buckets[i]) u_dpu.push_descriptor(buckets[i], 64, 0);
  wait_drained("warm-up");

  // measure the delay to the loss
  rx_stop_run("clock held until the loss", buckets, 1'b1, 0, good);

  // sweep the return across the detection
  runs = 0;
  for (int offset_ns = -110; offset_ns <= 20 && good; offset_ns += 5) begin
    rx_stop_run($sformatf("clock back %0d ns from the predicted loss", offset_ns), buckets, 1'b0, offset_ns, good);
    runs++;
  end
  check(runs == 27, $sformatf("the sweep ended after %0d of 27 runs", runs));

  // report the rises of rx_rst
  progress($sformatf("%0d runs with the loss detected after the clock returned, %0d with no loss detected",
                     rx_runs_detected_after_return, rx_runs_undetected));
  progress($sformatf("rx_rst rose %0d times with rx_clk running (%0d between edges), %0d with it stopped, %0d under power-on reset",
                     rx_rst_rises_running, rx_rst_between, rx_rst_rises_stopped, rx_rst_rises_por));
  check(rx_rst_between == 0,
        $sformatf("rx_rst rose between two edges of a running rx_clk %0d times", rx_rst_between));
`endif
endtask
