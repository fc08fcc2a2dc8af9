// Ports closed while their domain is in reset

// The register port's shift logic is cleared while CS# is high and released before the first
// SCLK edge, because SCLK runs only inside a transfer. Transfers here run at 50 MHz with CS# high
// for one period between them, and words are cut short at every point.
task automatic test_qspi_reset_edges();
  logic [31:0] value, words [$];
  logic [7:0]  others [] = '{8'h00, 8'h03, 8'h0A, 8'h12, 8'h82, 8'hB0, 8'hFF};

  u_host.half_period_ps = 10_000;
  u_host.first_edge_ps = 10_000;
  u_host.cs_high_ps = 20_000;
  progress("host port at 50 MHz, CS# high for 20 ns between transfers");

  // write and read back at full speed
  u_host.write(REG_PROFILE_CIR, 32'h1234_5678);
  u_host.read(REG_PROFILE_CIR, value);
  check(value == 32'h1234_5678, $sformatf("PROFILE_CIR reads %08h after a write at 50 MHz", value));

  // cut the transfer after every clock, then write in the very next transfer
  for (int clocks = 1; clocks < 14; clocks++) begin
    u_host.write_cut(REG_PROFILE_CIR, 32'hDEAD_0000 | clocks, clocks);
    u_host.write(REG_PROFILE_PIR, 32'h0BAD_0000 | clocks);
    u_host.read_words(REG_PROFILE_CIR, 2, words);
    check(words[0] == 32'h1234_5678,
          $sformatf("a write cut after %0d clocks changed PROFILE_CIR to %08h", clocks, words[0]));
    check(words[1] == (32'h0BAD_0000 | clocks),
          $sformatf("the first write after a cut at %0d clocks left PROFILE_PIR at %08h", clocks, words[1]));
  end
  progress("cut transfers discarded and the next transfer taken, for every cut point");

  // other command bytes leave IO released and write nothing
  foreach (others[i]) begin
    u_host.read_with_command(others[i], REG_ID, 1, words);
    check(words[0] == 32'hFFFF_FFFF,
          $sformatf("command %02h drove IO, the host read %08h through the pull-ups", others[i], words[0]));
    words = '{32'h5555_AAAA};
    u_host.send_command(others[i], REG_PROFILE_CIR, words);
    u_host.read(REG_PROFILE_CIR, value);
    check(value == 32'h1234_5678, $sformatf("command %02h wrote PROFILE_CIR, now %08h", others[i], value));
  end
  progress($sformatf("%0d other command bytes ignored", others.size()));

  // the first SCLK edge 2 ns after CS# falls
  u_host.first_edge_ps = 2_000;
  u_host.write(REG_PROFILE_CIR, 32'h8765_4321);
  u_host.read(REG_ID, value);
  check(value == 32'h504F_4C43, $sformatf("ID reads %08h with the first edge 2 ns after CS#", value));
  u_host.read(REG_PROFILE_CIR, value);
  check(value == 32'h8765_4321, $sformatf("PROFILE_CIR reads %08h with the first edge 2 ns after CS#", value));

  // restore the usual timing
  u_host.half_period_ps = 20_000;
  u_host.first_edge_ps = 20_000;
  u_host.cs_high_ps = 80_000;
endtask

// Frames that reach the receiver while the rx domain is in reset or training must be refused and
// reported in a drop range. A DPU keeps sending frames until it reads the new link state, so the
// model is held in state ready for a while after a retrain request and after the forwarded clock
// returns.
task automatic test_rx_reset_refuses_frames();
  int          buckets [$];
  logic [15:0] first, last;
  bit          ok;

  // warm buckets, so the receive FIFO keeps draining
  spread_buckets(buckets, 8, 26000);
  foreach (buckets[i]) u_dpu.push_descriptor(buckets[i], 64, 0);
  wait_drained("warm-up");

  // retrain request in traffic
  send_random(1500, buckets);
  #(3us);
  write_control(32'h4);
  offer_frames_in_reset(600ns, first, last);
  u_dpu.wait_ready(1ms, ok);
  check(ok, "link not ready within 1 ms of the retrain request");
  wait_drained("after the retrain");
  check_frames_refused("retrain", first, last);

  // forwarded clock lost in traffic
  send_random(1500, buckets);
  #(3us);
  u_dpu.stop_clock(5us);
  offer_frames_in_reset(600ns, first, last);
  u_dpu.wait_ready(1ms, ok);
  check(ok, "link not ready within 1 ms of the clock returning");
  wait_drained("after the clock loss");
  check_frames_refused("clock loss", first, last);
endtask

// Hold the DPU model in state ready so that it sends frames instead of the training pattern.
// Frames begun 200 ns after the call or later are sent while the rx domain is in reset. The
// plusarg offer_early counts that many earlier frames in as well, to show that the check sees an
// accepted frame.
task automatic offer_frames_in_reset(input realtime duration, output logic [15:0] first,
                                     output logic [15:0] last);
  realtime deadline;
  int      early;

  #(200ns);
  early = 0;
  void'($value$plusargs("offer_early=%d", early));
  first = u_dpu.frame_seq - 16'(early);
  deadline = $realtime + duration;
  while ($realtime < deadline) begin
    u_dpu.header_seen = 1'b1;
    u_dpu.link_state = 2'd1;
    #(2ns);
  end
  last = u_dpu.frame_seq - 16'd1;
  u_dpu.link_state = 2'd0;
  progress($sformatf("frames %0d to %0d offered while the receiver was not ready", first, last));
endtask

function automatic void check_frames_refused(input string step, input logic [15:0] first,
                                             input logic [15:0] last);
  int offered, refused;
  offered = 0;
  refused = 0;
  for (logic [15:0] seq = first; seq_ahead(last, seq) < 32768; seq++) begin
    offered++;
    if (u_dpu.frame_known.exists(seq) && u_dpu.frame_dropped[seq]) refused++;
    else check(1'b0, $sformatf("%s: frame %0d, offered while the receiver was not ready, was accepted", step, seq));
  end
  progress($sformatf("%s: %0d of %0d frames offered in reset were reported dropped", step, refused, offered));
  check(offered > 0, $sformatf("%s: no frame was offered while the receiver was not ready", step));
endfunction

// A tx reset cuts the frame on the line, then only idle words leave while the forwarded clock
// keeps running. Results wait and leave as soon as the reset ends.
task automatic test_tx_reset_port_closed();
  int      buckets [$];
  int      good, bad, stray, results, edges;
  realtime held = 5us, released;
  bit      counting;

  spread_buckets(buckets, 8, 27000);
  foreach (buckets[i]) u_dpu.push_descriptor(buckets[i], 64, 0);
  wait_drained("warm-up");

  // reset the tx domain with results flowing
  send_random(1500, buckets);
  #(2us);
  write_control(32'h2);
  #(300ns);
  good = u_dpu.result_frames_good;
  bad = u_dpu.result_frames_bad;
  stray = u_dpu.garbage_words;
  results = u_dpu.results_seen;

  // count forwarded clock edges while the reset is held
  edges = 0;
  counting = 1'b1;
  fork
    while (counting) begin
      @(tx_clk_p);
      edges++;
    end
  join_none
  #(held);
  counting = 1'b0;
  progress($sformatf("during the tx reset: %0d clock edges, %0d good and %0d bad frames, %0d stray words",
                     edges, u_dpu.result_frames_good - good, u_dpu.result_frames_bad - bad,
                     u_dpu.garbage_words - stray));
  check(edges >= int'(held / 2ns) - 20, $sformatf("%0d forwarded clock edges in %0.0f ns", edges, held / 1000.0));
  check(u_dpu.result_frames_good == good && u_dpu.result_frames_bad == bad && u_dpu.garbage_words == stray,
        "the result link carried something other than idle words during the tx reset");
  check(u_dpu.results_seen == results, "results arrived during the tx reset");

  // results must leave as soon as the reset ends
  write_control(32'h0);
  released = $realtime;
  wait (u_dpu.results_seen > results || $realtime - released > 5us);
  progress($sformatf("first result %0.0f ns after the release", ($realtime - released) / 1000.0));
  check(u_dpu.results_seen > results, "no result within 5 us of the tx reset ending");
endtask

// An sdram reset closes the SDRAM pins, and no read or write runs until the initialisation that
// follows has set the mode register. Hits continue meanwhile.
task automatic test_sdram_reset_port_closed();
  int          cached [$], fresh [$];
  longint      reads_a, writes_a, activates_a, refreshes_a, mrs_a;
  longint      reads_b, writes_b, activates_b, refreshes_b, mrs_b;
  int          results, waiting_a, waiting_b;
  logic [31:0] status;
  bit          masked;
  realtime     released;

  spread_buckets(cached, 2, 28000);
  spread_buckets(fresh, 16, 29000);
  foreach (cached[i]) u_dpu.push_descriptor(cached[i], 64, 0);
  wait_drained("warm-up");
  allow_refresh_pause();

  // misses in flight, then the reset
  send_random(40, fresh);
  #(300ns);
  write_control(32'h1);
  #(300ns);
  reads_a = u_sdram_a.reads;
  writes_a = u_sdram_a.writes;
  activates_a = u_sdram_a.activates;
  refreshes_a = u_sdram_a.refreshes;
  mrs_a = u_sdram_a.last_mrs;
  reads_b = u_sdram_b.reads;
  writes_b = u_sdram_b.writes;
  activates_b = u_sdram_b.activates;
  refreshes_b = u_sdram_b.refreshes;
  mrs_b = u_sdram_b.last_mrs;

  // hits are answered while the reset is held
  results = u_dpu.results_seen;
  foreach (cached[i]) u_dpu.push_descriptor(cached[i], 64, 0);
  masked = 1'b1;
  for (int i = 0; i < 40; i++) begin
    #(100ns);
    masked &= sda_dqm == 4'hF && sdb_dqm == 4'hF;
  end
  u_host.read(REG_STATUS, status);
  progress($sformatf("during the sdram reset: STATUS %08h, %0d results", status, u_dpu.results_seen - results));
  check(u_dpu.results_seen - results >= cached.size(), "hits were not answered during the sdram reset");
  check(masked, "DQM was not high on both channels throughout the sdram reset");
  check(status[5:4] == 2'b00, $sformatf("STATUS %08h shows a channel initialised during the sdram reset", status));
  check(u_sdram_a.reads == reads_a && u_sdram_a.writes == writes_a && u_sdram_a.activates == activates_a &&
        u_sdram_a.refreshes == refreshes_a, "channel A took a command during the sdram reset");
  check(u_sdram_b.reads == reads_b && u_sdram_b.writes == writes_b && u_sdram_b.activates == activates_b &&
        u_sdram_b.refreshes == refreshes_b, "channel B took a command during the sdram reset");

  // no read or write until each channel has set its mode register again
  waiting_a = 0;
  waiting_b = 0;
  for (int lane = 0; lane < 4; lane++) begin
    waiting_a += int'(dut.u_core.miss_level[lane]);
    waiting_b += int'(dut.u_core.miss_level[lane + 4]);
  end
  progress($sformatf("misses waiting at the release: %0d on channel A, %0d on channel B", waiting_a, waiting_b));
  write_control(32'h0);
  released = $realtime;
  fork
    begin
      wait (u_sdram_a.last_mrs != mrs_a || $realtime - released > 400us);
      check(u_sdram_a.last_mrs != mrs_a, "channel A did not set its mode register within 400 us");
      check(u_sdram_a.reads == reads_a && u_sdram_a.writes == writes_a,
            "channel A read or wrote before its initialisation ended");
      first_access_after_init("A", waiting_a, activates_a);
    end
    begin
      wait (u_sdram_b.last_mrs != mrs_b || $realtime - released > 400us);
      check(u_sdram_b.last_mrs != mrs_b, "channel B did not set its mode register within 400 us");
      check(u_sdram_b.reads == reads_b && u_sdram_b.writes == writes_b,
            "channel B read or wrote before its initialisation ended");
      first_access_after_init("B", waiting_b, activates_b);
    end
  join
  wait_sdram_ready(50us);
  send_random(100, fresh);
endtask

// Misses that wait through an sdram reset are sent again at its release, so the channel must
// open a row soon after its mode register set. The bound of 1 us covers a refresh that falls due
// first. The plusarg first_access_ns lowers it, to show that the check sees a late access.
task automatic first_access_after_init(input string channel, input int waiting, input longint activates_before);
  realtime set, limit;
  int      limit_ns;
  longint  activates;

  if (waiting == 0) begin
    check(1'b0, $sformatf("channel %s had no miss waiting when the sdram reset ended", channel));
    return;
  end
  limit_ns = 1000;
  void'($value$plusargs("first_access_ns=%d", limit_ns));
  limit = limit_ns * 1ns;
  set = $realtime;
  do begin
    #(1ns);
    activates = (channel == "A") ? u_sdram_a.activates : u_sdram_b.activates;
  end while (activates == activates_before && $realtime - set < limit);
  progress($sformatf("channel %s opened its first row %0.0f ns after its mode register set", channel,
                     ($realtime - set) / 1000.0));
  check(activates != activates_before, $sformatf("channel %s made no access within %0d ns of its initialisation",
                                                 channel, limit_ns));
endtask
