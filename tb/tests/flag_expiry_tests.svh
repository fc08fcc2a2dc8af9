// In-flight flag expiry tests

// ------------------------------------------------------------------
// Probes

// Each lane's in-flight flags expire 2^15 core cycles after a core reset ends. In that cycle the
// probe notes the busy entries and slots whose flags are set, which hold requests sent since the
// reset, and counts the completions of the current epoch that then clear one of them within the
// window. It reads the lanes' internal names, so the netlist build leaves it out and the test
// fails there.
realtime expiry_window = 5us;
int      expiries [8];
realtime expiry_time [8];
realtime lane_reset_end [8];
int      expiry_open [8];
int      crossed_fills [8];
int      crossed_writes [8];
bit      retrain_over = 1'b0;

`ifndef TB_NETLIST
for (genvar lane = 0; lane < 8; lane++) begin : g_expiry_probe
  logic [policer_pkg::MISS_ENTRIES-1:0] open_fills = '0;
  logic [policer_pkg::WB_ENTRIES-1:0]   open_slots = '0;
  realtime                              window_end = 0;
  bit                                   reset_before = 1'b0;

  always @(posedge dut.u_core.g_lane[lane].u_lane.clk) begin
    // note the end of the lane's core reset
    if (reset_before && !dut.u_core.g_lane[lane].u_lane.rst) lane_reset_end[lane] = $realtime;
    reset_before = dut.u_core.g_lane[lane].u_lane.rst;

    if (dut.u_core.g_lane[lane].u_lane.expiry_run && dut.u_core.g_lane[lane].u_lane.expiry_count == '1) begin
      // take the flags of busy entries and slots, and a request sent in this cycle
      open_fills = dut.u_core.g_lane[lane].u_lane.flight_fill & dut.u_core.g_lane[lane].u_lane.miss_busy;
      open_slots = dut.u_core.g_lane[lane].u_lane.flight_slot & dut.u_core.g_lane[lane].u_lane.wb_busy;
      if (dut.u_core.g_lane[lane].u_lane.send_load) begin
        if (dut.u_core.g_lane[lane].u_lane.send_is_fill) open_fills[dut.u_core.g_lane[lane].u_lane.staged_fill] = 1'b1;
        else open_slots[dut.u_core.g_lane[lane].u_lane.staged_slot] = 1'b1;
      end

      // leave out a completion in this cycle
      if (dut.u_core.g_lane[lane].u_lane.cpl_current) begin
        if (dut.u_core.g_lane[lane].u_lane.cpl_in.write) open_slots[dut.u_core.g_lane[lane].u_lane.cpl_in.id] = 1'b0;
        else open_fills[dut.u_core.g_lane[lane].u_lane.cpl_in.id] = 1'b0;
      end
      expiries[lane]++;
      expiry_time[lane] = $realtime;
      expiry_open[lane] = $countones(open_fills) + $countones(open_slots);
      window_end = $realtime + expiry_window;
    end else if ($realtime <= window_end && dut.u_core.g_lane[lane].u_lane.cpl_in_valid &&
                 dut.u_core.g_lane[lane].u_lane.cpl_current) begin
      // count the first completion of each noted request
      if (dut.u_core.g_lane[lane].u_lane.cpl_in.write) begin
        if (open_slots[dut.u_core.g_lane[lane].u_lane.cpl_in.id]) crossed_writes[lane]++;
        open_slots[dut.u_core.g_lane[lane].u_lane.cpl_in.id] = 1'b0;
      end else begin
        if (open_fills[dut.u_core.g_lane[lane].u_lane.cpl_in.id]) crossed_fills[lane]++;
        open_fills[dut.u_core.g_lane[lane].u_lane.cpl_in.id] = 1'b0;
      end
    end
  end
end
`endif

// ------------------------------------------------------------------
// shared steps

// Wait for the end of the core reset, and check that the drain completed unforced.
task automatic wait_drain_completed(input string step);
  logic [31:0] status;
  bit          ok;

  wait_core_reset_end(1100us, ok, status);
  if (!ok) stop_after_failed_reset();
  check(!status[8] && !status[9] && status[6],
        $sformatf("%s: STATUS %08h after it, the drain did not complete unforced with the table valid", step, status));
endtask

// ------------------------------------------------------------------
// Tests

// Descriptors, table writes and table reads at 25 M/s on random buckets, so that nearly every
// operation misses, across a core reset whose drain completes, then for 400 us more, past the
// flags' expiry 364 us after the reset ends. Fills and write-backs sent after the reset are then
// in flight when the flags expire, and each must complete and be answered as the model says.
// +expiry_case=mix instead makes two core resets, the second requested about 6 us after the first
// ends, an sdram reset and a retrain of the receive link, in an order drawn from the seed.
// +expiry_window_ns sets how long after an expiry a completion counts as crossing it (0 shows
// that the test sees no crossing). The crossings are counted through the lanes' internal names,
// so the test does not run on the synthesized netlist.
task automatic test_requests_across_flag_expiry();
  string       expiry_case;
  string       steps [$];
  int          pool [$];
  int          resets, window_ns, crossed, sdram_slot, retrain_slot;
  realtime     last_end, gap_start;
  longint      hits_before, misses_before, hits, misses;

  expiry_case = "single";
  void'($value$plusargs("expiry_case=%s", expiry_case));
  window_ns = 5000;
  void'($value$plusargs("expiry_window_ns=%d", window_ns));
  expiry_window = window_ns * 1ns;
  if (expiry_case != "single" && expiry_case != "mix") begin
    check(1'b0, $sformatf("unknown +expiry_case=%s", expiry_case));
    return;
  end
  allow_refresh_pause();

  // Draw the buckets at random from 32 of each of 16 random sets of every lane. About nine in ten
  // operations then miss, and the read-back at the end takes about 4,000 buckets rather than one
  // for nearly every operation.
  for (int lane = 0; lane < 8; lane++)
    for (int set = 0; set < 16; set++) begin
      int chosen;
      chosen = 16 * set + $urandom_range(15, 0);
      for (int member = 0; member < 32; member++)
        pool.push_back(bucket_at(lane, chosen, 128 * member + $urandom_range(127, 0)));
    end
  read_counter(HITS, hits_before);
  read_counter(MISSES, misses_before);
  pace_queue_limit = 256;
  pace_rate = 25;
  pace_writes = 3;
  pace_reads = 3;
  pace_spread = pool;
  pace_crowded.delete();
  start_pacing();
  #($urandom_range(30, 10) * 1us);
  resets = core_resets;

  if (expiry_case == "single") begin
    request_core_reset();
    wait_drain_completed("core reset");
  end else begin
    // Place the sdram reset and the retrain before the first core reset (slot 0), in its drain
    // (1), in the gap of about 6 us between the resets (2), in the second drain (3) or after it (4).
    sdram_slot = $urandom_range(4, 0);
    retrain_slot = $urandom_range(4, 0);
    progress($sformatf("sdram reset in slot %0d, retrain in slot %0d", sdram_slot, retrain_slot));
    retrain_over = 1'b0;
    for (int slot = 0; slot <= 4; slot++) begin
      steps.delete();
      if (sdram_slot == slot) steps.push_back("sdram");
      if (retrain_slot == slot) steps.push_back("retrain");
      steps.shuffle();

      // start the slot
      if (slot == 1 || slot == 3) request_core_reset();
      if (slot == 2) gap_start = $realtime;

      // run its steps
      foreach (steps[i]) begin
        #($urandom_range(1500, 500) * 1ns);
        if (steps[i] == "sdram") begin
          write_control(CONTROL_SDRAM_RESET);
          #(2us);
          write_control(32'h0);
        end else begin
          write_control(CONTROL_RETRAIN);
          fork
            begin
              wait_retrained("retrain request");
              retrain_over = 1'b1;
            end
          join_none
        end
      end

      // end the slot
      if (slot == 1 || slot == 3) wait_drain_completed((slot == 1) ? "first core reset" : "second core reset");
      if (slot == 2 && $realtime - gap_start < 6us) #(6us - ($realtime - gap_start));
      if (slot == 3) last_end = $realtime;
    end
  end

  // run on past the expiry
  if (expiry_case == "single") last_end = $realtime;
  check(core_resets == resets + ((expiry_case == "single") ? 1 : 2),
        $sformatf("%0d core resets for the requests of case %s", core_resets - resets, expiry_case));
  progress($sformatf("last core reset over, traffic runs on for 400 us"));
  #(400us - ($realtime - last_end));
  stop_pacing();
  read_counter(HITS, hits);
  read_counter(MISSES, misses);
  hits -= hits_before;
  misses -= misses_before;
  progress($sformatf("%0d hits and %0d misses in the lanes during the traffic", hits, misses));
  check(misses > 3 * hits, $sformatf("only %0d of %0d lane operations missed", misses, hits + misses));
  if (expiry_case == "mix") wait (retrain_over);

  // report the crossings
  crossed = 0;
  for (int lane = 0; lane < 8; lane++) begin
    progress($sformatf("lane %0d: %0d expiries, the last %0.1f us after its core reset ended, %0d requests open, %0d fill and %0d write completions within %0d ns",
                       lane, expiries[lane], (expiry_time[lane] - lane_reset_end[lane]) / 1.0e6, expiry_open[lane],
                       crossed_fills[lane], crossed_writes[lane], window_ns));
    check(expiry_time[lane] > lane_reset_end[lane], $sformatf("lane %0d: no flag expiry after its core reset", lane));
    crossed += crossed_fills[lane] + crossed_writes[lane];
  end
  progress($sformatf("%0d requests crossed the flag expiry", crossed));
  check(crossed > 0, "no request crossed the flag expiry");
endtask
