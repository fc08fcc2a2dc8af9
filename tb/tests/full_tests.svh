// Full-length rate tests

import "DPI-C" function real tbc_wall_seconds();
import "DPI-C" function void tbc_fate(input int tag, input int fate, input real now_ns);
import "DPI-C" function int  tbc_fate_count(input int fate);
import "DPI-C" function int  tbc_latency_count(input int cls);
import "DPI-C" function real tbc_latency_max(input int cls);
import "DPI-C" function real tbc_latency_mean(input int cls);
import "DPI-C" function real tbc_latency_quantile(input int cls, input real fraction);
import "DPI-C" function int  tbc_window_count(input int cls);
import "DPI-C" function real tbc_window_max(input int cls);
import "DPI-C" function real tbc_window_mean(input int cls);
import "DPI-C" function void tbc_window_clear();
import "DPI-C" function void tbc_latency_clear();
import "DPI-C" function void tbc_latency_report();
import "DPI-C" function void tbc_watch_bucket(input int bucket);
import "DPI-C" function int  tbc_watched_answers();
import "DPI-C" function int  tbc_watched_fate_count(input int fate);

localparam int  FATE_HIT  = 0;
localparam int  FATE_MISS = 1;
localparam int  FATE_PARK = 2;
localparam real CORE_MHZ  = 90.0;
localparam real SWEEP_INTERVAL_NS = 192.0 * 1000.0 / CORE_MHZ;

// The hot bucket takes a fifth of the load and nearly always hits, so the rest of the stream misses
// 0.15 / 0.8 of the time to keep the whole at the rated 15 %.
localparam real HOT_SET_MISS_RATIO = 0.15 / 0.8;

// burst of the interface's arrival limit
localparam int LIMIT_BURST = 7;

// lines that each probe prints at most
localparam int PRINT_LIMIT = 200;

// ------------------------------------------------------------------
// Lane probes

bit full_sampling = 1'b0;
int park_peak [8];
int miss_peak [8];
int writeback_peak [8];
int park_top, miss_top, writeback_top, credit_top, credit_peak;

// ------------------------------------------------------------------
// Result path probes

// A hit's result is timed by its tag at FT, the result FIFO write, the lane port, the merge
// output, the framer's fill, the start of its frame and the CRC word on the line.
localparam int PATH_STAGES = 6;

realtime hit_at_ft [int];
realtime hit_at_write [int];
realtime hit_at_port [int];
realtime hit_at_merge [int];
realtime hit_at_fill [int];
realtime hit_at_frame [int];
int      hit_lane [int];
real     lane_front_max [8];
real     lane_path_max [8];
int      fill_hits [$];
int      frame_hits [$];
int      frame_hit_counts [$];
real     path_sum [PATH_STAGES];
real     path_max [PATH_STAGES];
real     path_slowest [PATH_STAGES];
real     path_slowest_total;
longint  path_count, path_lost;
longint  frames_by_size [33];
longint  line_cycles, line_busy, line_idle_waiting;

function automatic void full_path_clear();
  foreach (path_sum[i]) begin
    path_sum[i] = 0.0;
    path_max[i] = 0.0;
    path_slowest[i] = 0.0;
  end
  foreach (frames_by_size[i]) frames_by_size[i] = 0;
  foreach (lane_front_max[i]) begin
    lane_front_max[i] = 0.0;
    lane_path_max[i] = 0.0;
  end
  path_slowest_total = 0.0;
  path_count = 0;
  path_lost = 0;
  line_cycles = 0;
  line_busy = 0;
  line_idle_waiting = 0;
endfunction

// take one hit out of the tables once its CRC word is on the line
function automatic void full_path_done(input int tag, input realtime crc_at);
  real stage [PATH_STAGES];
  real total;

  if (!(hit_at_ft.exists(tag) && hit_at_write.exists(tag) && hit_at_port.exists(tag) && hit_at_merge.exists(tag)
        && hit_at_fill.exists(tag) && hit_at_frame.exists(tag))) begin
    path_lost++;
  end else begin
    stage[0] = (hit_at_write[tag] - hit_at_ft[tag]) / 1000.0;
    stage[1] = (hit_at_port[tag] - hit_at_write[tag]) / 1000.0;
    stage[2] = (hit_at_merge[tag] - hit_at_port[tag]) / 1000.0;
    stage[3] = (hit_at_fill[tag] - hit_at_merge[tag]) / 1000.0;
    stage[4] = (hit_at_frame[tag] - hit_at_fill[tag]) / 1000.0;
    stage[5] = (crc_at - hit_at_frame[tag]) / 1000.0;
    total = (crc_at - hit_at_ft[tag]) / 1000.0;
    foreach (stage[i]) begin
      path_sum[i] += stage[i];
      if (stage[i] > path_max[i]) path_max[i] = stage[i];
    end
    if (total > lane_path_max[hit_lane[tag]]) lane_path_max[hit_lane[tag]] = total;
    if (total > path_slowest_total) begin
      path_slowest_total = total;
      path_slowest = stage;
    end
    path_count++;
  end
  hit_at_ft.delete(tag);
  hit_at_write.delete(tag);
  hit_at_port.delete(tag);
  hit_at_merge.delete(tag);
  hit_at_fill.delete(tag);
  hit_at_frame.delete(tag);
  hit_lane.delete(tag);
endfunction

// a hit's descriptor result that has passed the stage before, not a data word of a table read
function automatic bit full_hit_word(input logic [31:0] data, input int stage);
  int tag;
  tag = int'(data[23:0]);
  if (data[31:28] != 4'd0) return 1'b0;
  case (stage)
    1: return hit_at_write.exists(tag);
    2: return hit_at_port.exists(tag);
    default: return hit_at_merge.exists(tag);
  endcase
endfunction

// The synthesized netlist keeps none of the signals that these probes read, so its build leaves
// them out.
`ifndef TB_NETLIST
for (genvar lane = 0; lane < 8; lane++) begin : g_path_probe
  always @(posedge dut.u_core.g_lane[lane].u_lane.clk) begin
    if (full_sampling) begin
      // record the FIFO write and the lane port
      if (dut.u_core.g_lane[lane].u_lane.u_result.write && !dut.u_core.g_lane[lane].u_lane.u_result.write_read
          && hit_at_ft.exists(int'(dut.u_core.g_lane[lane].u_lane.u_result.write_result.tag)))
        hit_at_write[int'(dut.u_core.g_lane[lane].u_lane.u_result.write_result.tag)] = $realtime;
      if (dut.u_core.merge_valid[lane] && dut.u_core.merge_ready[lane]
          && full_hit_word(dut.u_core.merge_word[lane].data, 1))
        hit_at_port[int'(dut.u_core.merge_word[lane].data[23:0])] = $realtime;
    end
  end
end

always @(posedge dut.u_core.clk) begin
  if (full_sampling && dut.res_ready) begin
    for (int w = 0; w < 2; w++)
      if (dut.res_valid[w] && full_hit_word(dut.res_word[w].data, 2))
        hit_at_merge[int'(dut.res_word[w].data[23:0])] = $realtime;
  end
end

// Frames leave in the order they start, so each CRC word closes the oldest frame started.
always @(posedge dut.u_tx_link.u_framer.clk) begin
  if (full_sampling && !dut.u_tx_link.u_framer.rst) begin
    line_cycles++;
    if (dut.u_tx_link.u_framer.move_result && full_hit_word(dut.u_tx_link.u_framer.res_word.data, 3)) begin
      hit_at_fill[int'(dut.u_tx_link.u_framer.res_word.data[23:0])] = $realtime;
      fill_hits.push_back(int'(dut.u_tx_link.u_framer.res_word.data[23:0]));
    end

    if (int'(dut.u_tx_link.u_framer.state) == 0) begin
      if (dut.u_tx_link.u_framer.take) begin
        frames_by_size[dut.u_tx_link.u_framer.fill_count]++;
        frame_hit_counts.push_back(fill_hits.size());
        foreach (fill_hits[i]) begin
          hit_at_frame[fill_hits[i]] = $realtime;
          frame_hits.push_back(fill_hits[i]);
        end
        fill_hits.delete();
      end else if (dut.u_tx_link.u_framer.resend_frame || dut.u_tx_link.u_framer.status_frame) begin
        frame_hit_counts.push_back(0);
      end else if (!dut.u_tx_link.u_framer.fill_empty) begin
        line_idle_waiting++;
      end
    end else begin
      line_busy++;
    end

    if (int'(dut.u_tx_link.u_framer.first_kind) == 4 && frame_hit_counts.size() > 0) begin
      repeat (frame_hit_counts.pop_front()) full_path_done(frame_hits.pop_front(), $realtime);
    end
  end
end
`endif

function automatic void full_path_report();
  string names [PATH_STAGES] = '{"FT to result FIFO write", "result FIFO to lane port", "lane port to merge output",
                                 "merge output to framer fill", "fill to frame start", "frame start to CRC word"};
  real   mean_total;

  mean_total = 0.0;
  foreach (path_sum[i]) mean_total += (path_count == 0) ? 0.0 : path_sum[i] / path_count;
  progress($sformatf("result path of %0d hits (%0d not traced): FT to CRC word on the line mean %0.0f ns, slowest %0.0f ns",
                     path_count, path_lost, mean_total, path_slowest_total));
  foreach (path_sum[i])
    progress($sformatf("result path: %s mean %0.1f max %0.1f ns, %0.1f ns in the slowest", names[i],
                       (path_count == 0) ? 0.0 : path_sum[i] / path_count, path_max[i], path_slowest[i]));
  foreach (lane_path_max[i])
    progress($sformatf("lane %0d hits: pins to FT at most %0.0f ns, FT to CRC word at most %0.0f ns", i,
                       lane_front_max[i], lane_path_max[i]));
  progress($sformatf("result line: %0.1f %% of tx cycles in a frame, %0.2f %% idle while a fill waited",
                     full_percent(line_busy, line_cycles), full_percent(line_idle_waiting, line_cycles)));
  for (int n = 1; n <= 32; n++)
    if (frames_by_size[n] != 0) progress($sformatf("result frames of %0d words: %0d", n, frames_by_size[n]));
endfunction

// ------------------------------------------------------------------
// Hot lane trace

// With +trace_us, print one line per +trace_step_ns from +trace_from_us on: the lane's input FIFO
// level, its park list and longest chain, how its issue cycles were spent and how long the
// dispatcher was blocked, and by which lane.
int     trace_lane = 5;
longint trace_cycles, trace_fill, trace_replay, trace_sweep, trace_input_hot, trace_input_other;
longint trace_spacing, trace_rejects, trace_blocked, trace_blocked_by [9];
int     trace_level_max, trace_level_now, trace_chain_max, trace_park_max;

// leave out the probes that the netlist does not keep
`ifndef TB_NETLIST
for (genvar lane = 0; lane < 8; lane++) begin : g_trace_probe
  always @(posedge dut.u_core.clk) begin
    if (full_sampling && lane == trace_lane) begin
      int chain;
      trace_cycles++;
      if (dut.u_core.g_lane[lane].u_lane.select_fill) trace_fill++;
      if (dut.u_core.g_lane[lane].u_lane.select_replay) trace_replay++;
      if (dut.u_core.g_lane[lane].u_lane.select_sweep) trace_sweep++;
      if (dut.u_core.g_lane[lane].u_lane.select_input) begin
        if (int'(dut.u_core.g_lane[lane].u_lane.head.bucket) == u_dpu.hot_bucket) trace_input_hot++;
        else trace_input_other++;
      end
      if (dut.u_core.g_lane[lane].u_lane.is_live && dut.u_core.g_lane[lane].u_lane.is_spacing) trace_spacing++;
      if (dut.u_core.g_lane[lane].u_lane.ft_reject) trace_rejects++;
      trace_level_now = int'(dut.u_core.g_lane[lane].u_lane.u_input.stored);
      if (trace_level_now > trace_level_max)
        trace_level_max = int'(dut.u_core.g_lane[lane].u_lane.u_input.stored);
      if (int'(dut.u_core.g_lane[lane].u_lane.park_level) > trace_park_max)
        trace_park_max = int'(dut.u_core.g_lane[lane].u_lane.park_level);
      for (int e = 0; e < 16; e++) begin
        chain = dut.u_core.g_lane[lane].u_lane.miss_busy[e] ? int'(dut.u_core.g_lane[lane].u_lane.miss_count[e]) : 0;
        if (chain > trace_chain_max) trace_chain_max = chain;
      end
    end
  end
end

always @(posedge dut.u_core.clk) begin
  if (full_sampling && dut.u_core.u_dispatch.head_valid && !dut.u_core.u_dispatch.pair_done) begin
    trace_blocked++;
    if (dut.u_core.u_dispatch.wait0 && !dut.u_core.u_dispatch.go0)
      trace_blocked_by[int'(dut.u_core.u_dispatch.target0) > 8 ? 8 : int'(dut.u_core.u_dispatch.target0)]++;
    else
      trace_blocked_by[int'(dut.u_core.u_dispatch.target1) > 8 ? 8 : int'(dut.u_core.u_dispatch.target1)]++;
  end
end
`endif

function automatic void full_trace_clear();
  trace_cycles = 0;
  trace_fill = 0;
  trace_replay = 0;
  trace_sweep = 0;
  trace_input_hot = 0;
  trace_input_other = 0;
  trace_spacing = 0;
  trace_rejects = 0;
  trace_blocked = 0;
  foreach (trace_blocked_by[i]) trace_blocked_by[i] = 0;
  trace_level_max = 0;
  trace_chain_max = 0;
  trace_park_max = 0;
endfunction

function automatic string full_trace_line();
  string blockers;
  blockers = "";
  foreach (trace_blocked_by[i])
    if (trace_blocked_by[i] != 0)
      blockers = {blockers, i == 8 ? $sformatf(" error answer %0d", trace_blocked_by[i])
                                   : $sformatf(" lane %0d for %0d", i, trace_blocked_by[i])};
  return $sformatf("trace lane %0d: input level peak %0d of 32, now %0d, park peak %0d, chain peak %0d, issue %0d cycles: fill %0d replay %0d sweep %0d input hot %0d other %0d, spacing stalls %0d, rejects %0d, dispatcher blocked %0d cycles,%s",
                   trace_lane, trace_level_max, trace_level_now,
                   trace_park_max, trace_chain_max, trace_cycles, trace_fill, trace_replay, trace_sweep,
                   trace_input_hot, trace_input_other, trace_spacing, trace_rejects, trace_blocked, blockers);
endfunction

// print the trace lines of the window given by the plusargs
initial begin
  realtime from, length, step;
  if ($test$plusargs("trace_us")) begin
    void'($value$plusargs("trace_lane=%d", trace_lane));
    from = full_plusarg_us("trace_from_us", 0.0);
    length = full_plusarg_us("trace_us", 10.0);
    step = full_plusarg_us("trace_step_ns", 100.0) / 1000.0;
    wait (full_sampling);
    #(from);
    full_trace_clear();
    for (realtime t = 0; t < length; t += step) begin
      #(step);
      progress(full_trace_line());
      full_trace_clear();
    end
  end
end

// ------------------------------------------------------------------
// Slow fills

// Each miss-table entry is timed from its allocation to its way, its request, its completion, its
// install and its release. An entry held longer than +slow_fill_ns (3,000 by default) prints one
// line, and so does every descriptor answered after more than 5 us, so that a slow miss can be
// matched to its entry.
typedef struct {
  realtime alloc, way, sent, done, installed;
  int      set, tag, first_tag, chain, wb_pending;
  longint  wb_held, req_held, claims;
} fill_life_t;

fill_life_t fill_life [8][16];
longint     fill_wb_held [8];
longint     fill_req_held [8];
longint     fill_slow_count;
real        fill_slow_ns = 3000.0;
longint     slow_answer_count;
int         slow_lane [int];
int         slow_entry [int];
realtime    slow_ft [int];

initial void'($value$plusargs("slow_fill_ns=%f", fill_slow_ns));

function automatic void fill_report(input int lane, input int entry, input realtime freed);
  fill_life_t life;
  life = fill_life[lane][entry];
  if ((freed - life.alloc) / 1000.0 <= fill_slow_ns) return;
  fill_slow_count++;
  if (fill_slow_count > 5 * PRINT_LIMIT) return;
  progress($sformatf("slow fill: lane %0d entry %0d set %0d tag %03h first %06h held %0.0f ns: way after %0.0f, request after %0.0f (%0d cycles behind write-backs, %0d behind the controller, %0d write-backs pending at the miss), completion after %0.0f, installed after %0.0f, freed after %0.0f, %0d claims, chain peak %0d",
                     lane, entry, life.set, life.tag, life.first_tag, (freed - life.alloc) / 1000.0,
                     (life.way - life.alloc) / 1000.0, (life.sent - life.alloc) / 1000.0, life.wb_held, life.req_held,
                     life.wb_pending, (life.done - life.alloc) / 1000.0, (life.installed - life.alloc) / 1000.0,
                     (freed - life.alloc) / 1000.0, life.claims, life.chain));
endfunction

`ifndef TB_NETLIST
for (genvar lane = 0; lane < 8; lane++) begin : g_fill_probe
  always @(posedge dut.u_core.g_lane[lane].u_lane.clk) begin
    if (full_sampling) begin
      int entry;

      // count the cycles in which a staged fill waits
      if (dut.u_core.g_lane[lane].u_lane.staged_fill_valid) begin
        if (dut.u_core.g_lane[lane].u_lane.req_valid) fill_req_held[lane]++;
        else if (dut.u_core.g_lane[lane].u_lane.staged_slot_valid || dut.u_core.g_lane[lane].u_lane.wb_waiting)
          fill_wb_held[lane]++;
      end

      // allocate, with or without a way
      if (dut.u_core.g_lane[lane].u_lane.ft_miss) begin
        entry = int'(dut.u_core.g_lane[lane].u_lane.free_entry);
        fill_life[lane][entry] = '{alloc: $realtime, way: $realtime, sent: 0, done: 0, installed: 0,
                                   set: int'(dut.u_core.g_lane[lane].u_lane.ft_q.set),
                                   tag: int'(dut.u_core.g_lane[lane].u_lane.ft_q.tag),
                                   first_tag: int'(dut.u_core.g_lane[lane].u_lane.trace_op.result_tag), chain: 1,
                                   wb_pending: $countones(dut.u_core.g_lane[lane].u_lane.wb_pending),
                                   wb_held: fill_wb_held[lane], req_held: fill_req_held[lane], claims: 0};
        if (!dut.u_core.g_lane[lane].u_lane.ft_would_miss) fill_life[lane][entry].way = 0;
      end
      if (dut.u_core.g_lane[lane].u_lane.ft_claim) begin
        entry = int'(dut.u_core.g_lane[lane].u_lane.ft_q.entry);
        fill_life[lane][entry].claims++;
        if (dut.u_core.g_lane[lane].u_lane.ft_claim_takes) begin
          fill_life[lane][entry].way = $realtime;
          fill_life[lane][entry].wb_held = fill_wb_held[lane];
          fill_life[lane][entry].req_held = fill_req_held[lane];
        end
      end

      // keep the chain's length
      if (dut.u_core.g_lane[lane].u_lane.ft_park) begin
        entry = int'(dut.u_core.g_lane[lane].u_lane.ft_look.match_entry);
        if (int'(dut.u_core.g_lane[lane].u_lane.miss_write_count) > fill_life[lane][entry].chain)
          fill_life[lane][entry].chain = int'(dut.u_core.g_lane[lane].u_lane.miss_write_count);
      end

      // request, completion, install and release
      if (dut.u_core.g_lane[lane].u_lane.send_load && dut.u_core.g_lane[lane].u_lane.send_is_fill) begin
        entry = int'(dut.u_core.g_lane[lane].u_lane.staged_fill);
        fill_life[lane][entry].sent = $realtime;
        fill_life[lane][entry].wb_held = fill_wb_held[lane] - fill_life[lane][entry].wb_held;
        fill_life[lane][entry].req_held = fill_req_held[lane] - fill_life[lane][entry].req_held;
      end
      if (dut.u_core.g_lane[lane].u_lane.cpl_fill)
        fill_life[lane][int'(dut.u_core.g_lane[lane].u_lane.cpl_in.id)].done = $realtime;
      if (dut.u_core.g_lane[lane].u_lane.ft_pass_fill)
        fill_life[lane][int'(dut.u_core.g_lane[lane].u_lane.ft_q.entry)].installed = $realtime;
      if (dut.u_core.g_lane[lane].u_lane.replay_frees)
        fill_report(lane, int'(dut.u_core.g_lane[lane].u_lane.ft_q.entry), $realtime);

      // remember where each miss and park waits
      if (dut.u_core.g_lane[lane].u_lane.ft_miss || dut.u_core.g_lane[lane].u_lane.ft_park) begin
        entry = dut.u_core.g_lane[lane].u_lane.ft_miss ? int'(dut.u_core.g_lane[lane].u_lane.free_entry)
                                                       : int'(dut.u_core.g_lane[lane].u_lane.ft_look.match_entry);
        slow_lane[int'(dut.u_core.g_lane[lane].u_lane.trace_op.result_tag)] = lane;
        slow_entry[int'(dut.u_core.g_lane[lane].u_lane.trace_op.result_tag)] = entry;
        slow_ft[int'(dut.u_core.g_lane[lane].u_lane.trace_op.result_tag)] = $realtime;
      end
    end
  end
end

// name every answer slower than 5 us with its lane, entry and lane entry
always @(u_dpu.slow_answer) begin
  while (u_dpu.slow_tags.size() != 0) begin
    int tag;
    realtime latency;
    tag = u_dpu.slow_tags.pop_front();
    latency = u_dpu.slow_latencies.pop_front();
    if (!full_sampling)
      continue;
    slow_answer_count++;
    if (slow_answer_count > PRINT_LIMIT)
      continue;
    else if (slow_lane.exists(tag))
      progress($sformatf("slow answer: tag %06h after %0.0f ns, lane %0d entry %0d, lane entry %0.0f ns after the pins",
                         tag, latency / 1000.0, slow_lane[tag], slow_entry[tag],
                         (slow_ft[tag] - ($realtime - latency)) / 1000.0));
    else
      progress($sformatf("slow answer: tag %06h after %0.0f ns, not a miss or park", tag, latency / 1000.0));
  end
end
`endif

// drop the places of misses answered long ago
function automatic void fill_forget(input realtime cutoff);
  int gone [$];
  foreach (slow_ft[tag]) if (slow_ft[tag] < cutoff) gone.push_back(tag);
  foreach (gone[i]) begin
    slow_lane.delete(gone[i]);
    slow_entry.delete(gone[i]);
    slow_ft.delete(gone[i]);
  end
endfunction

// ------------------------------------------------------------------
// Slow lane entries

// A hit that reaches FT more than +slow_front_ns (700 by default) after the pins prints how its
// lane spent the last 90 core cycles (1 us).
localparam int FRONT_CYCLES = 90;

typedef struct packed {
  logic [FRONT_CYCLES-1:0] held, fill, replay, claim, input_taken, spacing, reject;
} front_history_t;

front_history_t front_history [8];
real            front_slow_ns = 700.0;
longint         front_slow_count [8];

initial void'($value$plusargs("slow_front_ns=%f", front_slow_ns));

`ifndef TB_NETLIST
for (genvar lane = 0; lane < 8; lane++) begin : g_front_probe
  always @(posedge dut.u_core.g_lane[lane].u_lane.clk) begin
    if (full_sampling) begin
      int tag;

      // shift in this cycle's issue
      front_history[lane].held <= {front_history[lane].held[FRONT_CYCLES-2:0],
        dut.u_core.g_lane[lane].u_lane.head_valid && dut.u_core.g_lane[lane].u_lane.hold_valid
        && dut.u_core.g_lane[lane].u_lane.head.set == dut.u_core.g_lane[lane].u_lane.hold_set};
      front_history[lane].fill <= {front_history[lane].fill[FRONT_CYCLES-2:0], dut.u_core.g_lane[lane].u_lane.select_fill};
      front_history[lane].replay <= {front_history[lane].replay[FRONT_CYCLES-2:0], dut.u_core.g_lane[lane].u_lane.select_replay};
      front_history[lane].claim <= {front_history[lane].claim[FRONT_CYCLES-2:0],
        dut.u_core.g_lane[lane].u_lane.select_pk && dut.u_core.g_lane[lane].u_lane.pk_claim};
      front_history[lane].input_taken <= {front_history[lane].input_taken[FRONT_CYCLES-2:0],
        dut.u_core.g_lane[lane].u_lane.select_input};
      front_history[lane].spacing <= {front_history[lane].spacing[FRONT_CYCLES-2:0],
        dut.u_core.g_lane[lane].u_lane.is_live && dut.u_core.g_lane[lane].u_lane.is_spacing};
      front_history[lane].reject <= {front_history[lane].reject[FRONT_CYCLES-2:0], dut.u_core.g_lane[lane].u_lane.ft_reject};

      // report a slow hit
      tag = int'(dut.u_core.g_lane[lane].u_lane.trace_op.result_tag);
      if (dut.u_core.g_lane[lane].u_lane.trace_valid && dut.u_core.g_lane[lane].u_lane.trace_fate == 2'd0
          && int'(dut.u_core.g_lane[lane].u_lane.trace_op.kind) != OP_SWEEP && u_dpu.send_time.exists(tag[23:0])
          && ($realtime - u_dpu.send_time[tag[23:0]]) / 1000.0 > front_slow_ns) begin
        front_slow_count[lane]++;
        if (front_slow_count[lane] <= PRINT_LIMIT)
          progress($sformatf("slow front: lane %0d tag %06h at FT %0.0f ns after the pins, %0s; last %0d cycles: input head on the held set %0d, issued fill %0d replay %0d claim %0d input %0d, spacing stalls %0d, rejects %0d, input level %0d, parked %0d",
                             lane, tag, ($realtime - u_dpu.send_time[tag[23:0]]) / 1000.0,
                             int'(dut.u_core.g_lane[lane].u_lane.trace_op.bucket) == u_dpu.hot_bucket ? "hot bucket" : "other bucket",
                             FRONT_CYCLES, $countones(front_history[lane].held), $countones(front_history[lane].fill),
                             $countones(front_history[lane].replay), $countones(front_history[lane].claim),
                             $countones(front_history[lane].input_taken), $countones(front_history[lane].spacing),
                             $countones(front_history[lane].reject), int'(dut.u_core.g_lane[lane].u_lane.u_input.stored),
                             int'(dut.u_core.g_lane[lane].u_lane.park_level)));
      end
    end
  end
end
`endif

// ------------------------------------------------------------------
// SDRAM bank queues

// Each channel takes one request at a time into its intake register and holds it there while
// the queue of its bank is full, which stops the channel's other banks as well.
longint bank_pushes [2][4];
int     bank_peak [2][4];
longint intake_held [2], intake_held_window [2];

`ifndef TB_NETLIST
always @(posedge dut.u_sdram_a.u_core.u_ctrl.clk) begin
  if (full_sampling) begin
    for (int b = 0; b < 4; b++) begin
      if (dut.u_sdram_a.u_core.u_ctrl.push_bank[b]) bank_pushes[0][b]++;
      if (int'(dut.u_sdram_a.u_core.u_ctrl.occupancy[b]) > bank_peak[0][b])
        bank_peak[0][b] = int'(dut.u_sdram_a.u_core.u_ctrl.occupancy[b]);
    end
    if (dut.u_sdram_a.u_core.u_ctrl.in_valid && !dut.u_sdram_a.u_core.u_ctrl.in_stale
        && !dut.u_sdram_a.u_core.u_ctrl.in_accept) begin
      intake_held[0]++;
      intake_held_window[0]++;
    end
  end
end

always @(posedge dut.u_sdram_b.u_core.u_ctrl.clk) begin
  if (full_sampling) begin
    for (int b = 0; b < 4; b++) begin
      if (dut.u_sdram_b.u_core.u_ctrl.push_bank[b]) bank_pushes[1][b]++;
      if (int'(dut.u_sdram_b.u_core.u_ctrl.occupancy[b]) > bank_peak[1][b])
        bank_peak[1][b] = int'(dut.u_sdram_b.u_core.u_ctrl.occupancy[b]);
    end
    if (dut.u_sdram_b.u_core.u_ctrl.in_valid && !dut.u_sdram_b.u_core.u_ctrl.in_stale
        && !dut.u_sdram_b.u_core.u_ctrl.in_accept) begin
      intake_held[1]++;
      intake_held_window[1]++;
    end
  end
end
`endif

function automatic void bank_clear();
  foreach (bank_pushes[c, b]) begin
    bank_pushes[c][b] = 0;
    bank_peak[c][b] = 0;
  end
  foreach (intake_held[c]) intake_held[c] = 0;
endfunction

function automatic string bank_line(input int channel);
  longint total;
  total = 0;
  foreach (bank_pushes[channel][b]) total += bank_pushes[channel][b];
  return $sformatf("channel %s: bank shares %0.1f %0.1f %0.1f %0.1f %%, queue peaks %0d %0d %0d %0d of 16, intake held by a full bank %0d cycles",
                   channel == 0 ? "A" : "B", full_percent(bank_pushes[channel][0], total),
                   full_percent(bank_pushes[channel][1], total), full_percent(bank_pushes[channel][2], total),
                   full_percent(bank_pushes[channel][3], total), bank_peak[channel][0], bank_peak[channel][1],
                   bank_peak[channel][2], bank_peak[channel][3], intake_held[channel]);
endfunction

// ------------------------------------------------------------------
// Lane levels and fates

for (genvar lane = 0; lane < 8; lane++) begin : g_full_probe
  always @(posedge dut.u_core.g_lane[lane].u_lane.clk) begin
    if (full_sampling) begin
      // fate of each new operation at FT
      if (dut.u_core.g_lane[lane].u_lane.trace_valid &&
          int'(dut.u_core.g_lane[lane].u_lane.trace_op.kind) != OP_SWEEP) begin
        int tag;
        tag = int'(dut.u_core.g_lane[lane].u_lane.trace_op.result_tag);
        if (dut.u_core.g_lane[lane].u_lane.trace_fate == 2'd0) begin
          tbc_fate(tag, FATE_HIT, $realtime / 1000.0);
          hit_at_ft[tag] = $realtime;
          hit_lane[tag] = lane;
          if (u_dpu.send_time.exists(tag[23:0])
              && ($realtime - u_dpu.send_time[tag[23:0]]) / 1000.0 > lane_front_max[lane])
            lane_front_max[lane] = ($realtime - u_dpu.send_time[tag[23:0]]) / 1000.0;
        end
        else if (dut.u_core.g_lane[lane].u_lane.trace_fate == 2'd1) tbc_fate(tag, FATE_MISS, $realtime / 1000.0);
        else if (dut.u_core.g_lane[lane].u_lane.trace_fate == 2'd2) tbc_fate(tag, FATE_PARK, $realtime / 1000.0);
        else check(1'b0, $sformatf("lane %0d took tag %06h with no fate", lane, tag));
      end

      // table levels
      if (int'(dut.u_core.g_lane[lane].u_lane.park_level) > park_peak[lane])
        park_peak[lane] = int'(dut.u_core.g_lane[lane].u_lane.park_level);
      if (int'(dut.u_core.g_lane[lane].u_lane.miss_level) > miss_peak[lane])
        miss_peak[lane] = int'(dut.u_core.g_lane[lane].u_lane.miss_level);
      if ($countones(dut.u_core.g_lane[lane].u_lane.wb_busy) > writeback_peak[lane])
        writeback_peak[lane] = $countones(dut.u_core.g_lane[lane].u_lane.wb_busy);
    end
  end
end

// credit in use, seen from the DPU
always #(40ns) begin
  if (full_sampling && u_dpu.outstanding_words() > credit_peak) credit_peak = u_dpu.outstanding_words();
end

// ------------------------------------------------------------------
// Counters and windows

typedef struct {
  realtime time_ps;
  real     wall;
  longint  offered, sent, results, payload_words, line_words, result_line_words;
  longint  hits, misses, parks, sweeps, hot_answers, hot_arrivals, held, dropped_frames;
  longint  reads_a, writes_a, cycles_a, reads_b, writes_b, cycles_b;
} full_count_t;

function automatic full_count_t full_snapshot();
  full_count_t count;
  count.time_ps = $realtime;
  count.wall = tbc_wall_seconds();
  count.offered = u_dpu.stream_descriptors;
  count.sent = u_dpu.descriptors_sent;
  count.results = u_dpu.results_seen;
  count.payload_words = u_dpu.result_payload_words;
  count.line_words = u_dpu.line_words_sent;
  count.result_line_words = u_dpu.result_line_words;
  count.hits = tbc_fate_count(FATE_HIT);
  count.misses = tbc_fate_count(FATE_MISS);
  count.parks = tbc_fate_count(FATE_PARK);
  count.sweeps = tbc_sweeps();
  count.hot_answers = tbc_watched_answers();
  count.hot_arrivals = u_dpu.limit_arrivals;
  count.held = u_dpu.stream_held;
  count.dropped_frames = u_dpu.frames_reported_dropped;
  count.reads_a = u_sdram_a.reads;
  count.writes_a = u_sdram_a.writes;
  count.cycles_a = u_sdram_a.cycle;
  count.reads_b = u_sdram_b.reads;
  count.writes_b = u_sdram_b.writes;
  count.cycles_b = u_sdram_b.cycle;
  return count;
endfunction

// rate in M/s between two snapshots
function automatic real full_rate(input longint delta, input full_count_t first, input full_count_t last);
  return real'(delta) * 1.0e6 / (last.time_ps - first.time_ps);
endfunction

function automatic real full_percent(input longint part, input longint whole);
  return (whole == 0) ? 0.0 : 100.0 * real'(part) / real'(whole);
endfunction

// data bus share of a channel: every access holds it for four cycles
function automatic real full_bus_share(input longint reads, input longint writes, input longint cycles);
  return (cycles == 0) ? 0.0 : 100.0 * 4.0 * real'(reads + writes) / real'(cycles);
endfunction

function automatic void full_clear_peaks();
  foreach (park_peak[i]) begin
    park_peak[i] = 0;
    miss_peak[i] = 0;
    writeback_peak[i] = 0;
  end
  credit_peak = 0;
  tbc_window_clear();
endfunction

function automatic int full_max(input int values [8]);
  int top;
  top = 0;
  foreach (values[i]) if (values[i] > top) top = values[i];
  return top;
endfunction

// print one window, keep the run's peaks
function automatic void full_window_line(input int index, input full_count_t first, input full_count_t last);
  longint decided;
  real    wall, speed;

  decided = (last.hits - first.hits) + (last.misses - first.misses) + (last.parks - first.parks);
  wall = last.wall - first.wall;
  speed = (wall > 0.0) ? (last.time_ps - first.time_ps) * 1.0e-12 * CORE_MHZ * 1.0e6 / wall : 0.0;
  progress($sformatf("window %0d: offered %0.2f, sent %0.2f, results %0.2f M/s, rx line %0.2f M words/s, result payload %0.3f Gb/s, fills %0.2f %%, parks %0.2f %%, hit mean %0.0f max %0.0f ns, miss mean %0.0f max %0.0f ns, park peak %0d, miss table peak %0d, write-back peak %0d, credit peak %0d, SDRAM A %0.1f %% B %0.1f %%, sweeps %0d, queue %0d, held %0d, wall %0.1f s, %0.0f core cycles/s",
                     index, full_rate(last.offered - first.offered, first, last),
                     full_rate(last.sent - first.sent, first, last),
                     full_rate(last.results - first.results, first, last),
                     full_rate(last.line_words - first.line_words, first, last),
                     full_rate(last.payload_words - first.payload_words, first, last) * 32.0 / 1000.0,
                     full_percent(last.misses - first.misses, decided), full_percent(last.parks - first.parks, decided),
                     tbc_window_mean(FATE_HIT), tbc_window_max(FATE_HIT), tbc_window_mean(FATE_MISS),
                     tbc_window_max(FATE_MISS), full_max(park_peak), full_max(miss_peak), full_max(writeback_peak),
                     credit_peak,
                     full_bus_share(last.reads_a - first.reads_a, last.writes_a - first.writes_a, last.cycles_a - first.cycles_a),
                     full_bus_share(last.reads_b - first.reads_b, last.writes_b - first.writes_b, last.cycles_b - first.cycles_b),
                     last.sweeps - first.sweeps, u_dpu.pending.size(), last.held - first.held, wall, speed));
  if (full_max(park_peak) > park_top) park_top = full_max(park_peak);
  if (full_max(miss_peak) > miss_top) miss_top = full_max(miss_peak);
  if (full_max(writeback_peak) > writeback_top) writeback_top = full_max(writeback_peak);
  if (credit_peak > credit_top) credit_top = credit_peak;
  full_clear_peaks();
  fill_forget($realtime - 200us);
  foreach (intake_held_window[c]) begin
    if (intake_held_window[c] != 0)
      progress($sformatf("window %0d: SDRAM %s intake held by a full bank queue for %0d cycles", index,
                         c == 0 ? "A" : "B", intake_held_window[c]));
    intake_held_window[c] = 0;
  end
endfunction

// run and print a number of windows
task automatic full_windows(input string phase, input int windows, input realtime window, output full_count_t first,
                            output full_count_t last);
  full_count_t previous, current;

  progress($sformatf("%s: %0d windows of %0.0f us", phase, windows, window / 1.0e6));
  full_clear_peaks();
  park_top = 0;
  miss_top = 0;
  writeback_top = 0;
  credit_top = 0;
  first = full_snapshot();
  previous = first;
  for (int i = 1; i <= windows; i++) begin
    #(window);
    current = full_snapshot();
    full_window_line(i, previous, current);
    previous = current;
  end
  last = current;
endtask

// ------------------------------------------------------------------
// Traffic set-up

// The working set fills each cache set with 4 buckets, or with `larger` buckets in a share of the
// sets. Uniform random choice among k buckets in a 4-way set then misses with probability 1 - 4/k,
// whatever the replacement order, so the miss ratio is set by the share.
// The low two bits of the cache tag select the SDRAM bank, so the buckets beyond the fourth take
// their banks in turn from set to set. Tags 16 + k put the fifth bucket of every set in bank 0,
// which then took 40 % of each channel's accesses against 25 % under hashed traffic.
function automatic void full_working_set(inout int buckets [$], input real miss_ratio, input int tag_base);
  int  larger, index, count;
  real share;

  larger = (miss_ratio <= 0.2) ? 5 : (miss_ratio <= 1.0 / 3.0) ? 6 : 8;
  share = 4.0 * miss_ratio / ((larger - 4) * (1.0 - miss_ratio));
  index = 0;
  for (int lane = 0; lane < 8; lane++) begin
    for (int set = 0; set < 256; set++) begin
      count = ($floor((index + 1) * share) > $floor(index * share)) ? larger : 4;
      for (int k = 0; k < count; k++) buckets.push_back(bucket_at(lane, set, tag_base + 4 * (k / 4) + (k + index) % 4));
      index++;
    end
  end
endfunction

// write every bucket once, profiles 0 to 2 in turn
task automatic full_warm_up(input int buckets [$]);
  realtime start;
  start = $realtime;
  progress($sformatf("writing %0d buckets over both channels", buckets.size()));
  foreach (buckets[i]) u_dpu.push_write(buckets[i], $urandom_range(20000, 0), $urandom_range(40000, 0), i % 3);
  wait_drained("table writes", 5ms);
  progress($sformatf("table written in %0.1f us", ($realtime - start) / 1.0e6));
endtask

// the stream's working set, with the hot bucket and its rivals in lane 5 set 200
task automatic full_prepare(input real miss_ratio, input bit hot);
  int buckets [$], rivals [$];

  void'($value$plusargs("frames_per_us=%f", u_dpu.stream_frames_per_us));
  full_working_set(buckets, miss_ratio, 16);
  if (hot) begin
    u_dpu.hot_bucket = bucket_at(5, 200, 12'hF00);
    for (int k = 1; k <= 4; k++) rivals.push_back(bucket_at(5, 200, 12'hF00 + k));
    u_dpu.hot_rivals = rivals;
    tbc_watch_bucket(u_dpu.hot_bucket);
    buckets.push_back(u_dpu.hot_bucket);
    foreach (rivals[i]) buckets.push_back(rivals[i]);
  end
  full_warm_up(buckets);
  if (hot) repeat (4) void'(buckets.pop_back());
  if (hot) void'(buckets.pop_back());
  u_dpu.stream_buckets = buckets;
  progress($sformatf("working set of %0d buckets for a %0.1f %% miss ratio against 8,192 cache entries",
                     buckets.size(), 100.0 * miss_ratio));
endtask

function automatic realtime full_plusarg_us(input string name, input real value_us);
  real value;
  value = value_us;
  void'($value$plusargs({name, "=%f"}, value));
  return value * 1.0e6;
endfunction

function automatic realtime full_window();
  return full_plusarg_us("window_us", 100.0);
endfunction

// ------------------------------------------------------------------
// Results

function automatic void full_latency_summary();
  tbc_latency_report();
  full_path_report();
  progress($sformatf("slow fills: %0d entries held longer than %0.0f ns, the first %0d printed", fill_slow_count,
                     fill_slow_ns, 5 * PRINT_LIMIT));
  progress($sformatf("slow answers: %0d after more than 5 us, the first %0d printed", slow_answer_count,
                     PRINT_LIMIT));
  progress($sformatf("SDRAM %s", bank_line(0)));
  progress($sformatf("SDRAM %s", bank_line(1)));
  foreach (front_slow_count[i])
    if (front_slow_count[i] != 0)
      progress($sformatf("slow front: lane %0d had %0d hits at FT more than %0.0f ns after the pins", i,
                         front_slow_count[i], front_slow_ns));
  progress($sformatf("peaks over the measurement: park list %0d of 128, miss table %0d of 16, write-back buffer %0d of 16, credit %0d of 512 words",
                     park_top, miss_top, writeback_top, credit_top));
endfunction

function automatic void full_check_latency();
  check(tbc_latency_max(FATE_HIT) <= 1000.0,
        $sformatf("hit latency reached %0.0f ns against 1,000", tbc_latency_max(FATE_HIT)));
  check(tbc_latency_max(FATE_MISS) <= 5000.0,
        $sformatf("miss latency reached %0.0f ns against 5,000", tbc_latency_max(FATE_MISS)));
  check(tbc_latency_count(2) == 0, $sformatf("%0d results without a fate", tbc_latency_count(2)));
endfunction

// rates, fill ratio, result link and sweep over the measured windows
function automatic void full_check_rated(input full_count_t first, input full_count_t last, input real rate,
                                         input real miss_floor);
  longint decided;
  real    results, payload_gbps, fills;
  longint visits, due;

  decided = (last.hits - first.hits) + (last.misses - first.misses) + (last.parks - first.parks);
  results = full_rate(last.results - first.results, first, last);
  payload_gbps = full_rate(last.payload_words - first.payload_words, first, last) * 32.0 / 1000.0;
  fills = full_percent(last.misses - first.misses, decided);
  visits = last.sweeps - first.sweeps;
  due = longint'((last.time_ps - first.time_ps) / 1000.0 / SWEEP_INTERVAL_NS);
  progress($sformatf("over %0.0f us: %0d results, %0.3f M/s, result payload %0.4f Gb/s, fills %0.2f %%, parks %0.2f %%, sweep visits %0d of %0d due, frames held back %0d",
                     (last.time_ps - first.time_ps) / 1.0e6, last.results - first.results, results, payload_gbps,
                     fills, full_percent(last.parks - first.parks, decided), visits, due, last.held - first.held));
  check(results >= 0.999 * rate, $sformatf("results reached %0.3f M/s against %0.1f", results, rate));
  check(payload_gbps >= 0.999 * rate * 32.0 / 1000.0,
        $sformatf("the result link carried %0.4f Gb/s of results against %0.2f", payload_gbps, rate * 32.0 / 1000.0));
  check(last.held == first.held, $sformatf("the DPU held back %0d frames", last.held - first.held));
  check(fills >= miss_floor, $sformatf("fills were %0.2f %% of operations, below %0.1f %%", fills, miss_floor));
  check(visits >= due - 2, $sformatf("%0d sweep visits, %0d due", visits, due));
  check(last.dropped_frames == first.dropped_frames,
        $sformatf("%0d receive frames dropped", last.dropped_frames - first.dropped_frames));
endfunction

// hot bucket's arrivals against the limit, and the frames that its descriptors led
function automatic void full_limit_report();
  string counts;
  counts = "";
  for (int n = 1; n <= 16; n++)
    if (u_dpu.hot_frames_by_count[n] != 0) counts = {counts, $sformatf(" %0d:%0d", n, u_dpu.hot_frames_by_count[n])};
  progress($sformatf("arrival limit: %0d descriptors of bucket %0d at the pins, largest excess over 20 M/s in any interval %0.3f against %0d, %0d frames beyond it, %0d descriptors deferred by the shaper, %0d CRC words off their predicted time",
                     u_dpu.limit_arrivals, u_dpu.hot_bucket, real'(u_dpu.limit_peak_ps) / u_dpu.limit_token_ps,
                     u_dpu.limit_burst, u_dpu.limit_breaks, u_dpu.hot_deferred, u_dpu.crc_time_misses));
  if (counts != "") progress($sformatf("arrival limit: frames by hot descriptors%s", counts));
endfunction

// the hot bucket's arrivals kept to the limit, and reached it when `reach` is set
function automatic void full_check_limit(input bit reach);
  check(u_dpu.limit_breaks == 0,
        $sformatf("arrival limit exceeded: bucket %0d had %0.3f descriptors above 20 M/s in one interval against a burst of %0d",
                  u_dpu.hot_bucket, real'(u_dpu.limit_peak_ps) / u_dpu.limit_token_ps, u_dpu.limit_burst));
  check(!reach || u_dpu.limit_peak_ps == u_dpu.limit_burst * u_dpu.limit_token_ps,
        $sformatf("the hot bucket's arrivals peaked at %0.3f descriptors above 20 M/s, not the limit's burst of %0d",
                  real'(u_dpu.limit_peak_ps) / u_dpu.limit_token_ps, u_dpu.limit_burst));
endfunction

task automatic full_stop_stream();
  u_dpu.stream_on = 1'b0;
  #(1us);
  wait_drained("stream", 2ms);
  full_sampling = 1'b0;
endtask

// ------------------------------------------------------------------
// Tests

// 100 M/s at 15 % misses, then frames back to back for the raw rate of the pins
task automatic test_full_rate();
  full_count_t first, last, burst_first, burst_last;
  realtime     window;

  window = full_window();
  full_prepare(0.15, 1'b0);
  full_sampling = 1'b1;
  u_dpu.stream_on = 1'b1;
  full_windows("settling", int'(full_plusarg_us("settle_us", 300.0) / window), window, first, last);
  tbc_latency_clear();
  full_path_clear();
  bank_clear();
  full_windows("measuring", int'(full_plusarg_us("measure_us", 1000.0) / window), window, first, last);
  full_check_rated(first, last, 100.0, 15.0);
  full_check_latency();
  full_latency_summary();

  // offer more than the link carries, so frames follow each other without idle words
  u_dpu.stream_frames_per_us = 7.5;
  void'($value$plusargs("frame_gap_words=%d", u_dpu.frame_gap_words));
  full_windows("frames offered back to back", 1, 10us, burst_first, burst_last);
  full_windows("frames back to back", 2, 20us, burst_first, burst_last);
  progress($sformatf("back to back: %0.2f M words/s on the receive pins, %0.2f M descriptors/s, %0.2f M results/s",
                     full_rate(burst_last.line_words - burst_first.line_words, burst_first, burst_last),
                     full_rate(burst_last.sent - burst_first.sent, burst_first, burst_last),
                     full_rate(burst_last.results - burst_first.results, burst_first, burst_last)));
  check(full_rate(burst_last.line_words - burst_first.line_words, burst_first, burst_last) >= 124.9,
        $sformatf("the receive pins carried %0.2f M words/s against 125",
                  full_rate(burst_last.line_words - burst_first.line_words, burst_first, burst_last)));
  u_dpu.stream_frames_per_us = 6.25;
  u_dpu.frame_gap_words = 0;
  full_stop_stream();
endtask

// one bucket at 20 M/s inside 100 M/s, its rivals in its set every 10 us
task automatic test_full_hot_bucket();
  full_count_t first, last;
  realtime     window;
  real         hot_rate;

  window = full_window();
  full_prepare(HOT_SET_MISS_RATIO, 1'b1);
  u_dpu.hot_burst = 1;
  u_dpu.hot_period_ns = 50.0;
  void'($value$plusargs("hot_period_ns=%f", u_dpu.hot_period_ns));
  u_dpu.rival_period_ns = 10000.0;
  void'($value$plusargs("rival_period_ns=%f", u_dpu.rival_period_ns));
  full_sampling = 1'b1;
  u_dpu.stream_on = 1'b1;
  full_windows("settling", int'(full_plusarg_us("settle_us", 300.0) / window), window, first, last);
  tbc_latency_clear();
  full_path_clear();
  bank_clear();
  full_windows("measuring", int'(full_plusarg_us("measure_us", 1000.0) / window), window, first, last);
  hot_rate = full_rate(last.hot_answers - first.hot_answers, first, last);
  progress($sformatf("hot bucket %0d: %0.3f M results/s, %0d hits, %0d misses, %0d parked over the whole run",
                     u_dpu.hot_bucket, hot_rate, tbc_watched_fate_count(FATE_HIT), tbc_watched_fate_count(FATE_MISS),
                     tbc_watched_fate_count(FATE_PARK)));
  full_limit_report();
  check(hot_rate >= 0.999 * 20.0, $sformatf("the hot bucket was answered at %0.3f M/s against 20", hot_rate));
  full_check_rated(first, last, 100.0, 15.0);
  full_check_latency();
  full_latency_summary();
  full_stop_stream();
endtask

// 30 % misses offered at 100 M/s, beyond what SDRAM can serve
task automatic test_full_miss30();
  full_count_t first, last;
  realtime     window;
  longint      decided;
  real         miss_percent;

  window = full_window();
  miss_percent = 30.0;
  void'($value$plusargs("miss_percent=%f", miss_percent));
  full_prepare(miss_percent / 100.0, 1'b0);
  full_sampling = 1'b1;
  u_dpu.stream_on = 1'b1;
  full_windows("settling", int'(full_plusarg_us("settle_us", 300.0) / window), window, first, last);
  tbc_latency_clear();
  full_path_clear();
  bank_clear();
  full_windows("measuring", int'(full_plusarg_us("measure_us", 1000.0) / window), window, first, last);
  decided = (last.hits - first.hits) + (last.misses - first.misses) + (last.parks - first.parks);
  progress($sformatf("over %0.0f us: offered %0.2f M/s, accepted %0.2f M/s, results %0.2f M/s, fills %0.2f %%, frames held back %0d, credit peak %0d",
                     (last.time_ps - first.time_ps) / 1.0e6, full_rate(last.offered - first.offered, first, last),
                     full_rate(last.sent - first.sent, first, last), full_rate(last.results - first.results, first, last),
                     full_percent(last.misses - first.misses, decided), last.held - first.held, credit_top));
  check(credit_top >= CREDIT_WORDS - 16,
        $sformatf("credit in use peaked at %0d words, so the device never held the DPU back", credit_top));
  check(last.dropped_frames == first.dropped_frames,
        $sformatf("%0d receive frames dropped", last.dropped_frames - first.dropped_frames));
  full_latency_summary();
  full_stop_stream();
endtask

// The one-bucket limit of the interface at the rated load, with the bucket's rivals every 10 us so
// that it misses and parks. The DPU model shapes the hot bucket's descriptors at the pins with a
// token bucket of the limit's burst filled at 20 M/s, and each frame's share of them leads it,
// where its last descriptor waits longest. By default a burst of 7 leads a frame of 16, each later
// frame takes the 3 or 4 that the limit allows, and every +hot_refill_frames the bucket pauses
// until a whole burst is due again. +hot_take=7 sends bursts of 7 only, as often as the limit
// allows, and +per_frame sets the descriptors of each frame. +hot_burst=N gives the bursts of N of
// a bucket N deep, spaced by whole frames.
task automatic test_full_latency();
  full_count_t first, last;
  realtime     window;
  int          per_frame;

  window = full_window();
  per_frame = 16;
  void'($value$plusargs("per_frame=%d", per_frame));
  u_dpu.stream_per_frame = per_frame;
  u_dpu.stream_frames_per_us = 100.0 / per_frame;
  full_prepare(HOT_SET_MISS_RATIO, 1'b1);

  // hot bucket shaping, and the limit that its arrivals are held to
  u_dpu.hot_shaped = 1'b1;
  u_dpu.hot_depth = LIMIT_BURST;
  u_dpu.hot_take = 0;
  u_dpu.hot_refill_frames = 25;
  if ($value$plusargs("hot_burst=%d", u_dpu.hot_depth)) u_dpu.hot_take = u_dpu.hot_depth;
  void'($value$plusargs("hot_depth=%d", u_dpu.hot_depth));
  void'($value$plusargs("hot_take=%d", u_dpu.hot_take));
  void'($value$plusargs("hot_refill_frames=%d", u_dpu.hot_refill_frames));
  u_dpu.limit_burst = LIMIT_BURST;
  void'($value$plusargs("limit_burst=%d", u_dpu.limit_burst));
  u_dpu.rival_period_ns = 10000.0;
  void'($value$plusargs("rival_period_ns=%f", u_dpu.rival_period_ns));
  progress($sformatf("hot bucket %0d: token bucket of %0d at 20 M/s, %0s, frames of %0d at %0.3f frames/us, held to %0d + T x 20 M/s",
                     u_dpu.hot_bucket, u_dpu.hot_depth,
                     u_dpu.hot_take > 0 ? $sformatf("bursts of %0d only", u_dpu.hot_take)
                       : $sformatf("every whole token, refilled after %0d frames", u_dpu.hot_refill_frames),
                     per_frame, u_dpu.stream_frames_per_us, u_dpu.limit_burst));

  full_sampling = 1'b1;
  u_dpu.stream_on = 1'b1;
  full_windows("settling", int'(full_plusarg_us("settle_us", 300.0) / window), window, first, last);
  tbc_latency_clear();
  full_path_clear();
  bank_clear();
  full_windows("measuring", int'(full_plusarg_us("measure_us", 1000.0) / window), window, first, last);
  progress($sformatf("hot bucket %0d: %0.3f M/s at the pins, %0.3f M results/s, %0d hits, %0d misses, %0d parked over the whole run",
                     u_dpu.hot_bucket, full_rate(last.hot_arrivals - first.hot_arrivals, first, last),
                     full_rate(last.hot_answers - first.hot_answers, first, last),
                     tbc_watched_fate_count(FATE_HIT), tbc_watched_fate_count(FATE_MISS),
                     tbc_watched_fate_count(FATE_PARK)));
  full_limit_report();
  full_check_rated(first, last, 100.0, 15.0);
  full_check_limit(1'b1);
  full_check_latency();
  full_latency_summary();
  full_stop_stream();
endtask

// a lost forwarded clock and then a CRC storm, both at full load
task automatic test_full_link_recovery();
  full_count_t first, last;
  realtime     window, lost, start;
  bit          ok;

  window = full_window();
  full_prepare(0.15, 1'b0);
  allow_refresh_pause();
  full_sampling = 1'b1;
  u_dpu.stream_on = 1'b1;
  full_windows("settling", int'(full_plusarg_us("settle_us", 300.0) / window), window, first, last);

  // stop the forwarded clock
  lost = full_plusarg_us("clock_loss_us", 5.0);
  start = $realtime;
  u_dpu.stop_clock(lost);
  u_dpu.wait_ready(1ms, ok);
  progress($sformatf("link ready %0.1f us after the clock returned", ($realtime - start - lost) / 1.0e6));
  check(ok && $realtime - start - lost <= 1ms, "link did not recover within 1 ms of the clock returning");
  full_windows("after the clock loss", int'(full_plusarg_us("between_us", 300.0) / window), window, first, last);

  // Corrupt 24 frames in a row. The retrain starts after the 17th, and the DPU sends the rest
  // once the link is ready again.
  start = $realtime;
  u_dpu.crc_errors_to_send = 24;
  for (int i = 0; i < 1000 && u_dpu.link_state == 2'd1; i++) #(100ns);
  check(u_dpu.link_state != 2'd1, "24 frames with a bad CRC did not force a retrain within 100 us");
  u_dpu.wait_ready(1ms, ok);
  progress($sformatf("link ready %0.1f us after the storm began", ($realtime - start) / 1.0e6));
  check(ok && $realtime - start <= 1ms, "link did not recover within 1 ms of the storm");
  full_windows("after the storm", int'(full_plusarg_us("between_us", 300.0) / window), window, first, last);
  check(full_rate(last.results - first.results, first, last) >= 99.9,
        $sformatf("results at %0.3f M/s after the storm", full_rate(last.results - first.results, first, last)));
  progress($sformatf("%0d frames reported dropped, %0d operations sent again", u_dpu.frames_reported_dropped,
                     u_dpu.ops_resent));
  full_latency_summary();
  full_stop_stream();
endtask

// time a bulk initialisation of init_count buckets from bucket 0
task automatic test_full_bulk_init();
  int          count, writes_start, sample [$];
  logic [31:0] status, defaults [$];
  realtime     start, next_note;
  real         wall_start, wall;

  count = 1 << 23;
  void'($value$plusargs("init_count=%d", count));
  defaults = '{32'd1000, 32'd3000, 32'd2, 32'd0, 32'(count)};
  u_host.write_words(REG_INIT_COMMITTED, defaults);
  writes_start = init_writes;
  write_control(CONTROL_INIT_START);
  start = $realtime;
  wall_start = tbc_wall_seconds();
  next_note = start + 1ms;

  // report progress every simulated millisecond
  do begin
    #(10us);
    u_host.read(REG_STATUS, status);
    if ($realtime >= next_note) begin
      progress($sformatf("%0d of %0d buckets written after %0.1f ms, %0.0f s of wall time", init_writes - writes_start,
                         count, ($realtime - start) / 1.0e9, tbc_wall_seconds() - wall_start));
      next_note += 1ms;
    end
  end while (status[7]);
  wall = tbc_wall_seconds() - wall_start;

  progress($sformatf("%0d buckets initialised in %0.3f ms of simulated time and %0.1f s of wall time, %0.2f M buckets/s",
                     init_writes - writes_start, ($realtime - start) / 1.0e9, wall,
                     (init_writes - writes_start) * 1.0e6 / ($realtime - start)));
  progress($sformatf("at this pace the 8,388,608 buckets take %0.1f ms simulated and %0.0f s of wall time",
                     ($realtime - start) / 1.0e9 * 8388608.0 / count, wall * 8388608.0 / count));
  check(init_writes - writes_start == count, $sformatf("%0d initialisation writes for %0d buckets",
                                                      init_writes - writes_start, count));
  u_host.read(REG_STATUS, status);
  check(status[6], $sformatf("STATUS %08h after the initialisation", status));

  // descriptors and reads spread over the range
  for (int i = 0; i < 64; i++) sample.push_back(int'((longint'(i) * count) / 64));
  foreach (sample[i]) u_dpu.push_descriptor(sample[i], 500, 0);
  foreach (sample[i]) u_dpu.push_read(sample[i]);
endtask

task automatic run_full_test(input string name, output bit found);
  found = 1'b1;
  case (name)
    "full_rate":          test_full_rate();
    "full_hot_bucket":    test_full_hot_bucket();
    "full_miss30":        test_full_miss30();
    "full_latency":       test_full_latency();
    "full_link_recovery": test_full_link_recovery();
    "full_bulk_init":     test_full_bulk_init();
    default:              found = 1'b0;
  endcase
endtask
