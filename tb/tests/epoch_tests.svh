// SDRAM epoch tests

// ------------------------------------------------------------------
// Probes

// count and report the epoch steps of each channel's controller
int epoch_steps [2];
bit epoch_reporting = 1'b0;

always @(dut.u_sdram_a.u_core.sd_epoch) begin
  epoch_steps[0]++;
  if (epoch_reporting) progress($sformatf("channel A released, epoch %0d", dut.u_sdram_a.u_core.sd_epoch));
end

always @(dut.u_sdram_b.u_core.sd_epoch) begin
  epoch_steps[1]++;
  if (epoch_reporting) progress($sformatf("channel B released, epoch %0d", dut.u_sdram_b.u_core.sd_epoch));
end

// open misses and write-backs sent but not yet completed, per lane
bit epoch_sampling = 1'b0;
int open_misses [8];
int sent_writebacks [8];

for (genvar lane = 0; lane < 8; lane++) begin : g_epoch_probe
  always @(posedge dut.u_core.g_lane[lane].u_lane.clk) begin
    if (epoch_sampling) begin
      open_misses[lane] = int'(dut.u_core.g_lane[lane].u_lane.miss_level);
      sent_writebacks[lane] = $countones(dut.u_core.g_lane[lane].u_lane.wb_busy &
                                         ~dut.u_core.g_lane[lane].u_lane.wb_pending);
    end
  end
end

function automatic int total(input int counts [8]);
  int sum = 0;
  foreach (counts[i]) sum += counts[i];
  return sum;
endfunction

// ------------------------------------------------------------------
// Tests

// Eight buckets per lane share one set, so nearly every visit evicts a dirty entry, and spread
// buckets add misses on every lane. The host then toggles CONTROL bit 0 nine times as fast as the
// port allows, so the three-bit epoch of both channels passes its starting value again while
// fills and write-backs may still be queued.
task automatic test_sdram_reset_burst();
  int          thrash [$], background [$], every [$];
  int          steps [2];
  int          releases;
  logic [31:0] status;
  bit          seen;

  for (int lane = 0; lane < 8; lane++) set_buckets(thrash, lane, 17 + 29 * lane, 8, 0);
  spread_buckets(background, 12, 31000);
  every = {thrash, background};
  allow_refresh_pause();

  // fill the sets with profiles 0 to 2 and start the traffic
  foreach (thrash[i])
    u_dpu.push_write(thrash[i], $urandom_range(20000, 0), $urandom_range(40000, 0), $urandom_range(2, 0));
  for (int round = 0; round < 16; round++) begin
    foreach (thrash[i]) u_dpu.push_descriptor(thrash[i], random_length(), random_precolor());
    send_random(24, background);
  end

  // wait for misses and sent write-backs on the lanes
  epoch_sampling = 1'b1;
  seen = 1'b0;
  for (int i = 0; i < 2000 && !seen; i++) begin
    #(50ns);
    seen = total(open_misses) >= 8 && total(sent_writebacks) >= 4;
  end
  check(seen, $sformatf("no burst start within 100 us: %0d misses open, %0d write-backs sent",
                        total(open_misses), total(sent_writebacks)));
  progress($sformatf("reset burst with %0d misses open and %0d write-backs sent on the lanes, %0d operations queued",
                     total(open_misses), total(sent_writebacks), u_dpu.pending.size()));
  epoch_sampling = 1'b0;

  // toggle the sdram reset at the host port's full rate
  u_host.half_period_ps = 10_000;
  u_host.first_edge_ps = 10_000;
  u_host.cs_high_ps = 20_000;
  releases = 9;
  void'($value$plusargs("burst_releases=%d", releases));
  steps = epoch_steps;
  epoch_reporting = 1'b1;
  for (int k = 1; k <= releases; k++) begin
    write_control(CONTROL_SDRAM_RESET);
    write_control(32'h0);
  end
  u_host.read(REG_STATUS, status);
  check(status[5:4] == 2'b00, $sformatf("STATUS %08h, a channel reports initialisation done after the burst", status));
  u_host.half_period_ps = 20_000;
  u_host.first_edge_ps = 20_000;
  u_host.cs_high_ps = 80_000;

  // Each release steps the epoch once, shortly after the write of 0 takes effect.
  #(1us);
  epoch_reporting = 1'b0;
  check(epoch_steps[0] - steps[0] == 9 && epoch_steps[1] - steps[1] == 9,
        $sformatf("epoch stepped %0d times on A and %0d on B, not 9", epoch_steps[0] - steps[0],
                  epoch_steps[1] - steps[1]));

  // run traffic on after the initialisation
  wait_sdram_ready(400us);
  for (int round = 0; round < 8; round++) begin
    foreach (thrash[i]) u_dpu.push_descriptor(thrash[i], random_length(), random_precolor());
    send_random(24, background);
  end
  send_random(200, every);
endtask
