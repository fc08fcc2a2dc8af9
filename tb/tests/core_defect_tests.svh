// Core progress, table valid, drain and power-on release tests

// ------------------------------------------------------------------
// Paced traffic

// Every microsecond the pacer queues pace_rate operations, descriptors first and then table
// writes and reads, so that each kind leaves in frames of its own. Half of the operations pick a
// bucket of pace_crowded when that list is not empty. Nothing is queued while the DPU already holds
// more than pace_queue_limit operations.
bit  pacing = 1'b0;
int  pace_generation = 0;
int  pace_queue_limit = 256;
int  pace_rate = 30;
int  pace_writes = 0;
int  pace_reads = 0;
int  pace_spread [$];
int  pace_crowded [$];
longint pace_sent = 0;

function automatic int pace_bucket();
  if (pace_crowded.size() != 0 && $urandom_range(1, 0) == 1)
    return pace_crowded[$urandom_range(pace_crowded.size() - 1, 0)];
  return pace_spread[$urandom_range(pace_spread.size() - 1, 0)];
endfunction

function automatic void pace_step();
  int descriptors;
  descriptors = pace_rate - pace_writes - pace_reads;
  repeat (descriptors) u_dpu.push_descriptor(pace_bucket(), random_length(), random_precolor());
  repeat (pace_writes)
    u_dpu.push_write(pace_bucket(), $urandom_range(20000, 0), $urandom_range(40000, 0), $urandom_range(2, 0));
  repeat (pace_reads) u_dpu.push_read(pace_bucket());
  pace_sent += pace_rate;
endfunction

task automatic start_pacing();
  pacing = 1'b1;
  pace_generation++;
  progress($sformatf("paced traffic of %0d operations per us starts (%0d writes, %0d reads)", pace_rate,
                     pace_writes, pace_reads));
  fork
    begin
      realtime next;
      int      generation;
      next = $realtime;
      generation = pace_generation;
      while (pacing && generation == pace_generation) begin
        if (u_dpu.pending.size() <= pace_queue_limit) pace_step();
        next += 1us;
        #(next - $realtime);
      end
    end
  join_none
endtask

function automatic void stop_pacing();
  pacing = 1'b0;
  progress($sformatf("paced traffic stops, %0d operations queued in all", pace_sent));
endfunction

// Report and end the run at once, because the drain and read-back at the end of the test could
// only time out on a lane that no longer moves.
task automatic stop_with_failure(input string reason);
  failures += tbc_report();
  $display("FAIL %s (%0d errors, %0t ns, %s)", test_name, failures, $realtime / 1000.0, reason);
  $finish;

  // Hold the test here, because $finish ends the run only once this process waits.
  forever #(1us);
endtask

// ------------------------------------------------------------------
// Progress after an sdram reset

// Descriptors, table writes and reads on 20 spread buckets and on five crowded sets, three of
// lane 7 and two of lane 6, with six buckets each, two more than the ways of a set. The DPU queues
// all it is given, so the operations of the SDRAM initialisation leave in one burst once credit
// returns. +reset_case= picks what the SDRAM goes through: pulses (two sdram resets with the
// traffic stopped and sent again at once), single (one sdram reset in the traffic) or init (an
// sdram reset with the traffic stopped and then a range initialisation of 4096 buckets, seven of
// them crowded, while SDRAM initialises, with the traffic sent again at once). Every operation
// must be answered within 200 us of the end of the traffic, which ends 20 us after SDRAM is
// initialised again.
task automatic test_livelock_after_sdram_reset();
  int          spread [$], crowded [$];
  int          crowded_sets [5] = '{20, 60, 100, 140, 180};
  string       reset_case;
  logic [31:0] status, defaults [$];
  realtime     start;
  bit          ok;

  reset_case = "single";
  void'($value$plusargs("reset_case=%s", reset_case));
  for (int i = 0; i < 20; i++) lane_buckets(spread, i % 8, 1, 52000 + 1000 * i);
  foreach (crowded_sets[s]) set_buckets(crowded, 7 - s % 2, crowded_sets[s], 6, 60000);
  progress($sformatf("case %s, buckets %p crowd five sets of lanes 6 and 7", reset_case, crowded));
  allow_refresh_pause();

  pace_queue_limit = 1 << 30;
  pace_rate = 30;
  pace_writes = 4;
  pace_reads = 3;
  pace_spread = spread;
  pace_crowded = crowded;
  start_pacing();
  #(20us);

  // take SDRAM through its reset
  case (reset_case)
    "pulses": begin
      stop_pacing();
      wait_drained("before the sdram resets");
      write_control(CONTROL_SDRAM_RESET);
      #(1.4us);
      write_control(32'h0);
      #(1.3us);
      write_control(CONTROL_SDRAM_RESET);
      #(1.4us);
      write_control(32'h0);
      start_pacing();
    end
    "init": begin
      stop_pacing();
      wait_drained("before the sdram reset");
      write_control(CONTROL_SDRAM_RESET);
      #(2.7us);
      write_control(32'h0);
      defaults = '{32'd1000, 32'd3000, 32'd2, 32'h1_0000, 32'd4096};
      u_host.write_words(REG_INIT_COMMITTED, defaults);
      write_control(CONTROL_INIT_START);
      start_pacing();
    end
    default: begin
      write_control(CONTROL_SDRAM_RESET);
      #(2.7us);
      write_control(32'h0);
    end
  endcase
  wait_sdram_ready(400us);
  progress($sformatf("miss levels %p, park levels %p, %0d operations queued at the DPU", dut.u_core.miss_level,
                     dut.u_core.park_level, u_dpu.pending.size()));
  if (reset_case == "init") begin
    start = $realtime;
    do u_host.read(REG_STATUS, status);
    while (status[7] && $realtime - start < 400us);
    check(!status[7], $sformatf("STATUS %08h, the initialisation still runs 400 us after SDRAM is up", status));
    if (status[7]) stop_with_failure("the initialisation did not end");
    progress($sformatf("initialisation over after %0.1f us", ($realtime - start) / 1.0e6));
  end

  // every operation answered and every word taken
  #(20us);
  stop_pacing();
  u_dpu.wait_settled(200us, ok);
  progress($sformatf("%0d operations open, %0d words not taken, miss levels %p", tbc_open(),
                     u_dpu.outstanding_words(), dut.u_core.miss_level));
  check(ok, $sformatf("%0d operations unanswered and %0d words not taken 200 us after the traffic stopped",
                      tbc_open(), u_dpu.outstanding_words()));
  if (!ok) stop_with_failure("the lanes stopped after the sdram reset");
endtask

// ------------------------------------------------------------------
// Table marked valid under traffic

// lane entries by tag, from the trace ports
bit metered [int];
bit metering = 1'b0;

for (genvar lane = 0; lane < 8; lane++) begin : g_metered_probe
  always @(posedge dut.u_core.g_lane[lane].u_lane.clk) begin
    if (metering && dut.u_core.g_lane[lane].u_lane.trace_valid &&
        dut.u_core.g_lane[lane].u_lane.trace_op.kind != policer_pkg::OP_SWEEP &&
        dut.u_core.g_lane[lane].u_lane.trace_op.result_tag != 24'd0)
      metered[int'(dut.u_core.g_lane[lane].u_lane.trace_op.result_tag)] = 1'b1;
  end
end

// The table is invalid after the reset pin, and descriptors and table writes arrive at 100 M/s
// when CONTROL bit 5 is written. A register write acts within 10 core cycles of its last edge, so
// every operation that leaves the pins after that moment must go to its lane. An operation sent
// earlier can still wait in the receive FIFO, so the last 530 words sent before it (the FIFO's
// 512, which the credit also bounds, and one frame of 18) may go either way. Everything before
// them must be answered with table error, and in sending order no table error may follow a
// metered operation.
task automatic test_table_valid_under_traffic();
  int          pool [$];
  logic [31:0] status;
  realtime     acted;
  int          last_before, window_first, words, first_tag, last_tag;
  int          late_errors, early_metered, out_of_order, in_window_metered;
  bit          ok, seen_metered;

  // power up again and leave the table invalid
  u_sdram_a.allow_power_cycle = 1'b1;
  u_sdram_b.allow_power_cycle = 1'b1;
  allow_refresh_pause();
  rst_n = 1'b0;
  #(2us);
  u_dpu.restart_after_power_on();
  release_reset_pin();
  u_dpu.wait_ready(500us, ok);
  check(ok, "receive link never reported ready");
  wait_sdram_ready(400us);
  u_host.set_profile(0, 32'h0000_4000, 32'h0001_0000, 2000, 6000, 0);
  u_host.set_profile(1, 32'h0002_0000, 32'h0004_0000, 10000, 20000, 0);
  u_host.set_profile(2, 32'h0000_0100, 32'h0000_1000, 1500, 3000, 0);
  u_host.read(REG_STATUS, status);
  progress($sformatf("STATUS %08h with the table invalid", status));

  // random buckets at 100 M words/s
  for (int i = 0; i < 256; i++) pool.push_back($urandom_range(23'h7F_FFFF, 0));
  pace_queue_limit = 256;
  pace_rate = 90;
  pace_writes = 10;
  pace_reads = 0;
  pace_spread = pool;
  pace_crowded.delete();
  first_tag = int'(u_dpu.next_tag);
  metering = 1'b1;
  start_pacing();
  #(10us);

  // Lane entries are legal from the write on, and answers of operations taken before it keep
  // coming, so the checker takes both from here.
  tbc_table_invalid(0);
  tbc_forced_drain(1);
  write_control(CONTROL_MARK_VALID);
  #(10 * 11.112ns);
  acted = $realtime;
  last_before = int'(u_dpu.next_tag) - 1;
  u_host.read(REG_STATUS, status);
  progress($sformatf("STATUS %08h after the write, tag %0d was the last sent before it acted at %0.0f ns", status,
                     last_before, acted / 1000.0));
  check(status[6], $sformatf("STATUS %08h, the table is not valid after CONTROL bit 5", status));
  #(20us);
  stop_pacing();
  wait_drained("traffic across the switch", 400us);
  tbc_forced_drain(0);
  metering = 1'b0;
  last_tag = int'(u_dpu.next_tag) - 1;
  check(u_dpu.frames_reported_dropped == 0, $sformatf("%0d frames reported dropped", u_dpu.frames_reported_dropped));
  check(tbc_dropped_by_status(-1) == 0, $sformatf("%0d results with status dropped", tbc_dropped_by_status(-1)));

  // the tolerance window in sending order
  window_first = last_before + 1;
  words = 0;
  for (int i = u_dpu.sent_log.size() - 1; i >= 0 && words < 530; i--) begin
    if (int'(u_dpu.sent_log[i].tag) > last_before) continue;
    words += u_dpu.op_words(u_dpu.sent_log[i]);
    window_first = int'(u_dpu.sent_log[i].tag);
  end

  // sort every answer by its outcome
  late_errors = 0;
  early_metered = 0;
  out_of_order = 0;
  in_window_metered = 0;
  seen_metered = 1'b0;
  for (int tag = first_tag; tag <= last_tag; tag++) begin
    if (metered.exists(tag)) begin
      seen_metered = 1'b1;
      if (tag < window_first) early_metered++;
      else if (tag <= last_before) in_window_metered++;
    end else begin
      if (seen_metered) out_of_order++;
      if (tag > last_before) begin
        late_errors++;
        if (late_errors <= 3)
          check(1'b0, $sformatf("tag %0d, sent after CONTROL bit 5 acted, was answered with table error", tag));
      end
    end
  end
  progress($sformatf("tags %0d to %0d sent, %0d to %0d in the window, %0d of these metered, %0d metered in all",
                     first_tag, last_tag, window_first, last_before, in_window_metered, metered.size()));
  check(late_errors == 0,
        $sformatf("%0d of %0d operations sent after CONTROL bit 5 acted were answered with table error",
                  late_errors, last_tag - last_before));
  check(early_metered == 0, $sformatf("%0d operations sent before the window went to a lane", early_metered));
  check(out_of_order == 0, $sformatf("%0d table errors follow a metered operation in sending order", out_of_order));
  check(last_tag - last_before >= 1000, $sformatf("only %0d operations sent after the switch", last_tag - last_before));
endtask

// ------------------------------------------------------------------
// Drain against the dispatcher

// The drain asks the lanes to drain in the cycle in which flush_next rises without drop_next.
// The check samples on the falling edge before it, so that it reports ahead of any assertion of
// the design on the same edge.
int drain_asks = 0;
int drain_asks_held = 0;

`ifndef TB_NETLIST
always @(negedge dut.u_core.clk) begin
  if (!dut.u_core.rst && dut.u_core.flush_next && !dut.u_core.lanes_flush && !dut.u_core.drop_next) begin
    drain_asks++;
    if (dut.u_core.u_dispatch.pairs_held != 0 || dut.u_core.lane_valid != '0) begin
      drain_asks_held++;
      check(1'b0, $sformatf("the lanes are asked to drain while the dispatcher holds %0d pairs (output busy %0d)",
                            dut.u_core.u_dispatch.pairs_held, dut.u_core.lane_valid != '0));
    end
  end
end
`endif

// Descriptors at 40 M/s, half of them on fresh buckets of lane 2, so that the lane's input FIFO
// fills while the drain begins. +drain_case= picks repeats (a core reset request and six more
// while the drain runs, 0.3 to 3 us apart) or resets (one request shortly after a tx reset and a
// short sdram reset).
task automatic test_drain_waits_for_dispatch();
  int          spread [$], fresh [$];
  string       drain_case;
  logic [31:0] status;
  int          resets;
  bit          ok;

  drain_case = "repeats";
  void'($value$plusargs("drain_case=%s", drain_case));
  spread_buckets(spread, 4, 70000);
  lane_buckets(fresh, 2, 600, 71000);
  allow_refresh_pause();
  pace_queue_limit = 256;
  pace_rate = 40;
  pace_writes = 0;
  pace_reads = 0;
  pace_spread = spread;
  pace_crowded = fresh;
  start_pacing();
  #(10us);
  resets = core_resets;

  if (drain_case == "resets") begin
    write_control(CONTROL_TX_RESET);
    #(1us);
    write_control(32'h0);
    #(2us);
    write_control(CONTROL_SDRAM_RESET);
    #(0.5us);
    write_control(32'h0);
    #(0.5us);
    write_control(CONTROL_CORE_RESET);
  end else begin
    write_control(CONTROL_CORE_RESET);
    repeat (6) begin
      #($urandom_range(3000, 300) * 1ns);
      write_control(CONTROL_CORE_RESET);
    end
  end

  // wait for the last reset to end
  wait_sdram_ready(400us);
  wait_core_reset_end(1100us, ok, status);
  if (!ok) stop_after_failed_reset();
  check(!status[9], $sformatf("STATUS %08h, the drain was forced", status));
  progress($sformatf("%0d core resets, the lanes asked to drain %0d times, %0d of them with pairs held",
                     core_resets - resets, drain_asks, drain_asks_held));
  check(drain_asks >= core_resets - resets && drain_asks > 0,
        $sformatf("%0d asks to drain seen for %0d core resets", drain_asks, core_resets - resets));
  #(10us);
  stop_pacing();
endtask

// ------------------------------------------------------------------
// Power-on reset release

// Every group of registers whose asynchronous reset input is asserted by power-on reset in the
// core, sdram, tx or rx domain is watched at that input. This covers the copies of por that each
// unit makes for its own clocks and the sdram domain reset, which the controllers take
// asynchronously. A release must come within 1 ns of a rising edge of the group's own clock, as it
// does from a synchroniser on that clock, and never between two edges. A clock without an edge in
// the last 50 ns counts as stopped, and its release is not checked.
//
// These registers take por, or a request that contains it, directly and are not watched:
// * the por logic itself on osc_25m
// * the reset synchronisers
// * the last register of the core, rx and tx domain resets, whose input is still asserted by the
//   synchroniser beside it when the request falls, so its output changes only on a clock edge
// * the QSPI port's SCLK toggles, because SCLK runs only during a transfer
localparam int POR_PROBES = 75;

string   por_label [POR_PROBES];
realtime por_edge [POR_PROBES];
int      por_checked [POR_PROBES];
int      por_between [POR_PROBES];
int      por_stopped [POR_PROBES];
bit      por_watching = 1'b0;

function automatic void por_released(input int index);
  realtime after;
  if (!por_watching) return;
  after = $realtime - por_edge[index];
  if (por_edge[index] == 0 || after > 50ns) begin
    por_stopped[index]++;
    return;
  end
  por_checked[index]++;
  if (after > 1ns) begin
    por_between[index]++;
    if (por_between[index] <= 2)
      check(1'b0, $sformatf("power-on reset of %s released %0.2f ns after its clock edge", por_label[index],
                            after / 1000.0));
  end
endfunction

`define POR_PROBE(index, label, clock, reset) \
  initial por_label[index] = label; \
  always @(posedge clock) por_edge[index] = $realtime; \
  always @(negedge reset) por_released(index);

// probe one SDRAM channel
`define POR_SDRAM_PROBES(base, ch) \
  `POR_PROBE(base + 0, `"sdram ch epoch`", dut.u_sdram_``ch.u_core.sdram_clk, dut.u_sdram_``ch.u_core.sd_por) \
  `POR_PROBE(base + 1, `"sdram ch request write`", dut.u_sdram_``ch.u_core.u_req_fifo.wr_clk, dut.u_sdram_``ch.u_core.u_req_fifo.wr_por) \
  `POR_PROBE(base + 2, `"sdram ch request read`", dut.u_sdram_``ch.u_core.u_req_fifo.rd_clk, dut.u_sdram_``ch.u_core.u_req_fifo.rd_por) \
  `POR_PROBE(base + 3, `"sdram ch completion write`", dut.u_sdram_``ch.u_core.u_cpl_fifo.wr_clk, dut.u_sdram_``ch.u_core.u_cpl_fifo.wr_por) \
  `POR_PROBE(base + 4, `"sdram ch completion read`", dut.u_sdram_``ch.u_core.u_cpl_fifo.rd_clk, dut.u_sdram_``ch.u_core.u_cpl_fifo.rd_por) \
  `POR_PROBE(base + 5, `"sdram ch warm and CKE`", dut.u_sdram_``ch.u_core.u_ctrl.clk, dut.u_sdram_``ch.u_core.u_ctrl.por) \
  `POR_PROBE(base + 6, `"sdram ch controller`", dut.u_sdram_``ch.u_core.u_ctrl.clk, dut.u_sdram_``ch.u_core.u_ctrl.rst) \
  `POR_PROBE(base + 7, `"sdram ch bank 0 tRC`", dut.u_sdram_``ch.u_core.u_ctrl.g_timer[0].u_rc.clk, dut.u_sdram_``ch.u_core.u_ctrl.g_timer[0].u_rc.rst) \
  `POR_PROBE(base + 8, `"sdram ch bank 0 precharge`", dut.u_sdram_``ch.u_core.u_ctrl.g_timer[0].u_pre.clk, dut.u_sdram_``ch.u_core.u_ctrl.g_timer[0].u_pre.rst) \
  `POR_PROBE(base + 9, `"sdram ch bank 0 tRCD`", dut.u_sdram_``ch.u_core.u_ctrl.g_timer[0].u_rcd.clk, dut.u_sdram_``ch.u_core.u_ctrl.g_timer[0].u_rcd.rst) \
  `POR_PROBE(base + 10, `"sdram ch bank 1 tRC`", dut.u_sdram_``ch.u_core.u_ctrl.g_timer[1].u_rc.clk, dut.u_sdram_``ch.u_core.u_ctrl.g_timer[1].u_rc.rst) \
  `POR_PROBE(base + 11, `"sdram ch bank 1 precharge`", dut.u_sdram_``ch.u_core.u_ctrl.g_timer[1].u_pre.clk, dut.u_sdram_``ch.u_core.u_ctrl.g_timer[1].u_pre.rst) \
  `POR_PROBE(base + 12, `"sdram ch bank 1 tRCD`", dut.u_sdram_``ch.u_core.u_ctrl.g_timer[1].u_rcd.clk, dut.u_sdram_``ch.u_core.u_ctrl.g_timer[1].u_rcd.rst) \
  `POR_PROBE(base + 13, `"sdram ch bank 2 tRC`", dut.u_sdram_``ch.u_core.u_ctrl.g_timer[2].u_rc.clk, dut.u_sdram_``ch.u_core.u_ctrl.g_timer[2].u_rc.rst) \
  `POR_PROBE(base + 14, `"sdram ch bank 2 precharge`", dut.u_sdram_``ch.u_core.u_ctrl.g_timer[2].u_pre.clk, dut.u_sdram_``ch.u_core.u_ctrl.g_timer[2].u_pre.rst) \
  `POR_PROBE(base + 15, `"sdram ch bank 2 tRCD`", dut.u_sdram_``ch.u_core.u_ctrl.g_timer[2].u_rcd.clk, dut.u_sdram_``ch.u_core.u_ctrl.g_timer[2].u_rcd.rst) \
  `POR_PROBE(base + 16, `"sdram ch bank 3 tRC`", dut.u_sdram_``ch.u_core.u_ctrl.g_timer[3].u_rc.clk, dut.u_sdram_``ch.u_core.u_ctrl.g_timer[3].u_rc.rst) \
  `POR_PROBE(base + 17, `"sdram ch bank 3 precharge`", dut.u_sdram_``ch.u_core.u_ctrl.g_timer[3].u_pre.clk, dut.u_sdram_``ch.u_core.u_ctrl.g_timer[3].u_pre.rst) \
  `POR_PROBE(base + 18, `"sdram ch bank 3 tRCD`", dut.u_sdram_``ch.u_core.u_ctrl.g_timer[3].u_rcd.clk, dut.u_sdram_``ch.u_core.u_ctrl.g_timer[3].u_rcd.rst) \
  `POR_PROBE(base + 19, `"sdram ch read spacing`", dut.u_sdram_``ch.u_core.u_ctrl.u_read.clk, dut.u_sdram_``ch.u_core.u_ctrl.u_read.rst) \
  `POR_PROBE(base + 20, `"sdram ch write spacing`", dut.u_sdram_``ch.u_core.u_ctrl.u_write.clk, dut.u_sdram_``ch.u_core.u_ctrl.u_write.rst) \
  `POR_PROBE(base + 21, `"sdram ch tRRD`", dut.u_sdram_``ch.u_core.u_ctrl.u_rrd.clk, dut.u_sdram_``ch.u_core.u_ctrl.u_rrd.rst) \
  `POR_PROBE(base + 22, `"sdram ch tRFC`", dut.u_sdram_``ch.u_core.u_ctrl.u_rfc.clk, dut.u_sdram_``ch.u_core.u_ctrl.u_rfc.rst) \
  `POR_PROBE(base + 23, `"sdram ch init wait`", dut.u_sdram_``ch.u_core.u_ctrl.u_init.clk, dut.u_sdram_``ch.u_core.u_ctrl.u_init.rst) \
  `POR_PROBE(base + 24, `"sdram ch refresh interval`", dut.u_sdram_``ch.u_core.u_ctrl.u_refresh.clk, dut.u_sdram_``ch.u_core.u_ctrl.u_refresh.rst)

`ifndef TB_NETLIST
  // receive link
  `POR_PROBE(0, "rx link rx_clk", dut.u_rx_link.rx_clk, dut.u_rx_link.rx_por)
  `POR_PROBE(1, "rx link core_clk", dut.u_rx_link.core_clk, dut.u_rx_link.core_por)
  `POR_PROBE(2, "rx link tx_clk", dut.u_rx_link.tx_clk, dut.u_rx_link.tx_por)
  `POR_PROBE(3, "rx clock start", dut.u_rx_link.u_start.clk, dut.u_rx_link.u_start.por)
  `POR_PROBE(4, "rx framer", dut.u_rx_link.u_framer.clk, dut.u_rx_link.u_framer.por)
  `POR_PROBE(5, "rx FIFO core side", dut.u_rx_link.u_fifo.core_clk, dut.u_rx_link.u_fifo.core_por)
  `POR_PROBE(6, "rx commit write", dut.u_rx_link.u_fifo.u_commit.wr_clk, dut.u_rx_link.u_fifo.u_commit.wr_por)
  `POR_PROBE(7, "rx commit read", dut.u_rx_link.u_fifo.u_commit.rd_clk, dut.u_rx_link.u_fifo.u_commit.rd_por)
  `POR_PROBE(8, "rx drop write", dut.u_rx_link.u_drop.wr_clk, dut.u_rx_link.u_drop.wr_por)
  `POR_PROBE(9, "rx drop read", dut.u_rx_link.u_drop.rd_clk, dut.u_rx_link.u_drop.rd_por)
  `POR_PROBE(10, "rx header mailbox source", dut.u_rx_link.u_header_mailbox.src_clk, dut.u_rx_link.u_header_mailbox.src_por)
  `POR_PROBE(11, "rx header mailbox destination", dut.u_rx_link.u_header_mailbox.dst_clk, dut.u_rx_link.u_header_mailbox.dst_por)
  `POR_PROBE(12, "rx status mailbox source", dut.u_rx_link.u_status_mailbox.src_clk, dut.u_rx_link.u_status_mailbox.src_por)
  `POR_PROBE(13, "rx status mailbox destination", dut.u_rx_link.u_status_mailbox.dst_clk, dut.u_rx_link.u_status_mailbox.dst_por)

  // result link
  `POR_PROBE(14, "tx link tx_clk", dut.u_tx_link.tx_clk, dut.u_tx_link.tx_por)
  `POR_PROBE(15, "tx clock start", dut.u_tx_link.u_start.clk, dut.u_tx_link.u_start.por)
  `POR_PROBE(16, "tx results write", dut.u_tx_link.u_results.wr_clk, dut.u_tx_link.u_results.wr_por)
  `POR_PROBE(17, "tx results read", dut.u_tx_link.u_results.rd_clk, dut.u_tx_link.u_results.rd_por)
  `POR_PROBE(18, "tx framer", dut.u_tx_link.u_framer.clk, dut.u_tx_link.u_framer.por)

  // SDRAM channels
  `POR_SDRAM_PROBES(19, a)
  `POR_SDRAM_PROBES(44, b)

  // statistics
  `POR_PROBE(69, "statistics rx_clk", dut.u_statistics.rx_clk, dut.u_statistics.rx_por)
  `POR_PROBE(70, "statistics tx_clk", dut.u_statistics.tx_clk, dut.u_statistics.tx_por)
  `POR_PROBE(71, "statistics rx mailbox source", dut.u_statistics.u_rx_mailbox.src_clk, dut.u_statistics.u_rx_mailbox.src_por)
  `POR_PROBE(72, "statistics rx mailbox destination", dut.u_statistics.u_rx_mailbox.dst_clk, dut.u_statistics.u_rx_mailbox.dst_por)
  `POR_PROBE(73, "statistics tx mailbox source", dut.u_statistics.u_tx_mailbox.src_clk, dut.u_statistics.u_tx_mailbox.src_por)
  `POR_PROBE(74, "statistics tx mailbox destination", dut.u_statistics.u_tx_mailbox.dst_clk, dut.u_statistics.u_tx_mailbox.dst_por)
`endif

`undef POR_SDRAM_PROBES
`undef POR_PROBE

// The reset pin is released at ten phases 47 ns apart, so power-on reset ends on oscillator edges
// that meet the core clock at each of its five phases and the other clocks at theirs. Each probe
// must have checked a release while its clock ran, every release included.
task automatic test_por_release_on_clock_edges();
  int      missing, between;
  realtime base;

  u_sdram_a.allow_power_cycle = 1'b1;
  u_sdram_b.allow_power_cycle = 1'b1;
  allow_refresh_pause();
  por_watching = 1'b1;
  base = $realtime;
  base = (base - (base % 1.0e6)) + 1us;
  for (int phase = 0; phase < 10; phase++) begin
    #(base + phase * 5us - $realtime);
    rst_n = 1'b0;
    #(1us + phase * 47ns);
    rst_n = 1'b1;
    progress($sformatf("reset pin released at phase %0d", phase));
  end
  #(4us);

  // report every probe
  missing = 0;
  between = 0;
  for (int i = 0; i < POR_PROBES; i++) begin
    progress($sformatf("%s: %0d releases checked, %0d between edges, %0d with the clock stopped", por_label[i],
                       por_checked[i], por_between[i], por_stopped[i]));
    if (por_checked[i] < 10) missing++;
    between += por_between[i];
  end
  check(missing == 0, $sformatf("%0d register groups had fewer than 10 releases checked with their clock running",
                                missing));
  check(between == 0, $sformatf("%0d releases of power-on reset fell between edges of the register's clock",
                                between));

  // power up for the end of the test
  por_watching = 1'b0;
  rst_n = 1'b0;
  #(1us);
  u_dpu.restart_after_power_on();
  power_up();
endtask
