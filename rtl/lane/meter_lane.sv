// Meter lane

module meter_lane
  import policer_pkg::*;
#(
  // lane number inside its SDRAM channel, the top bits of every entry index
  parameter logic [1:0] CHANNEL_LANE = 2'd0
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    por,
  input  logic [31:0]             now,

  input  logic                    in_valid,
  output logic                    in_space,
  input  lane_op_t                in_op,

  input  logic                    sweep_valid,
  output logic                    sweep_ready,
  input  lane_op_t                sweep_op,

  output logic [PROFILE_BITS-1:0] prof_addr,
  input  profile_t                prof_data,
  input  logic                    prof_hold,

  output logic                    req_valid,
  input  logic                    req_ready,
  output sdram_req_t              req,
  input  logic                    cpl_valid,
  input  sdram_cpl_t              cpl,
  input  logic [EPOCH_BITS-1:0]   epoch,

  output logic                    res_valid,
  input  logic                    res_ready,
  output result_word_t            res_word,

  output logic                    trace_valid,
  output lane_op_t                trace_op,
  output logic [1:0]              trace_fate,

  output logic                    stat_hit,
  output logic                    stat_miss,
  output logic                    stat_park,
  output logic                    stat_ecc_fixed,
  output logic                    stat_ecc_bad,
  output logic [7:0]              park_level,
  output logic [4:0]              miss_level,

  // host core reset drain
  input  logic                    flush,
  input  logic                    flush_drop,
  output logic                    flush_done
);

  localparam int SETS = 1 << SET_BITS;

  typedef enum logic [1:0] {
    SRC_FILL   = 2'd0,
    SRC_REPLAY = 2'd1,
    SRC_SWEEP  = 2'd2,
    SRC_INPUT  = 2'd3
  } source_e;

  typedef enum logic [1:0] {
    FILL_WAITING   = 2'd0,
    FILL_READY     = 2'd1,
    FILL_INSTALLED = 2'd2,
    FILL_ISSUED    = 2'd3
  } fill_state_e;

  // fields that issue never looks at, read by slot in TG
  typedef struct packed {
    logic [13:0] length;
    logic [1:0]  precolor;
    logic [23:0] result_tag;
    logic [22:0] write_committed;
    logic [22:0] write_peak;
    logic [9:0]  write_profile;
  } fields_t;

  function automatic fields_t fields_of(input lane_op_t op);
    return '{length: op.length, precolor: op.precolor, result_tag: op.result_tag,
             write_committed: op.write_committed, write_peak: op.write_peak,
             write_profile: op.write_profile};
  endfunction

  // fields an operation keeps while it is parked
  typedef struct packed {
    logic        from_sweep;
    logic [1:0]  kind;
    fields_t     fields;
    logic [31:0] timestamp;
  } payload_t;

  localparam int SLOT_BITS = $clog2(LANE_IN_DEPTH);

  // IS, TG and FT
  typedef struct packed {
    logic                 valid;
    logic [1:0]           source;
    logic                 fill;
    logic                 claim;
    logic [22:0]          bucket;
    logic [7:0]           set;
    logic [11:0]          tag;
    logic [1:0]           way;
    logic [3:0]           entry;
    logic [6:0]           park_slot;
    logic [SLOT_BITS-1:0] input_slot;
    logic                 from_sweep;
    logic                 first;
    logic [1:0]           kind;
  } front_t;

  // TG lookups, registered for FT
  typedef struct packed {
    logic            entry_match;
    logic [3:0]      match_entry;
    logic [WAYS-1:0] way_match;
    logic [WAYS-1:0] victim;
    logic [1:0]      victim_way;
    logic            victim_found;
    logic            victim_used;
    logic            way_unreserved;
    logic            set_waiting;
    logic            entry_ok;
    logic            slot_ok;
    logic            claim_open;
  } lookup_t;

  // RD to WR
  typedef struct packed {
    logic        valid;
    logic        fill;
    logic        dropped;
    logic        from_sweep;
    logic [1:0]  kind;
    logic [7:0]  set;
    logic [1:0]  way;
    logic [11:0] tag;
    logic [31:0] timestamp;
    logic [13:0] length;
    logic [1:0]  precolor;
    logic [23:0] result_tag;
    logic [22:0] write_committed;
    logic [22:0] write_peak;
    logic [9:0]  write_profile;
  } stage_t;

  // The LRU order is kept as one bit per pair of ways, set when the lower way goes first as a
  // victim. Invalid ways always stay ahead of valid ones, so a victim needs no separate search
  // for an empty way, and neither the pick nor the update compares ranks.
  typedef struct packed {
    logic [WAYS-1:0]       valid;
    logic [WAYS-1:0][11:0] tag;
    logic [5:0]            first;
  } tag_set_t;

  localparam logic [5:0] ORDER_RESET = '1;

  // ahead[a][b] is set when way a goes before way b
  function automatic logic [WAYS-1:0][WAYS-1:0] order_of(input logic [5:0] first);
    logic [WAYS-1:0][WAYS-1:0] ahead;

    ahead       = '0;
    ahead[0][1] = first[0];
    ahead[0][2] = first[1];
    ahead[0][3] = first[2];
    ahead[1][2] = first[3];
    ahead[1][3] = first[4];
    ahead[2][3] = first[5];
    ahead[1][0] = !first[0];
    ahead[2][0] = !first[1];
    ahead[3][0] = !first[2];
    ahead[2][1] = !first[3];
    ahead[3][1] = !first[4];
    ahead[3][2] = !first[5];
    return ahead;
  endfunction

  // Move a way behind every other way, or for a sweep install behind the invalid ways only.
  function automatic tag_set_t touch(input tag_set_t set_in, input logic [1:0] way,
                                     input logic least);
    tag_set_t                  result;
    logic [WAYS-1:0][WAYS-1:0] ahead;

    ahead = order_of(set_in.first);
    for (int w = 0; w < WAYS; w++) begin
      if (2'(w) != way) begin
        ahead[way][w] = least && set_in.valid[w];
        ahead[w][way] = !(least && set_in.valid[w]);
      end
    end
    result       = set_in;
    result.first = {ahead[2][3], ahead[1][3], ahead[1][2], ahead[0][3], ahead[0][2], ahead[0][1]};
    return result;
  endfunction

  function automatic logic [1:0] way_index(input logic [WAYS-1:0] one_hot);
    return {one_hot[3] | one_hot[2], one_hot[3] | one_hot[1]};
  endfunction

  // Isolate the lowest set bit with the carry chain, which is shorter than a priority loop.
  function automatic logic [15:0] lowest_one(input logic [15:0] bits);
    return bits & (~bits + 16'd1);
  endfunction

  // Find the lowest set bit in groups of four, which keeps the issue choice off the carry chain.
  function automatic logic [15:0] first_of(input logic [15:0] bits);
    logic [3:0]  group_any;
    logic [15:0] first;

    for (int g = 0; g < 4; g++) group_any[g] = |bits[4*g +: 4];
    for (int g = 0; g < 4; g++) begin
      first[4*g +: 4] = bits[4*g +: 4] & ~(bits[4*g +: 4] - 4'd1);
      for (int h = 0; h < g; h++)
        if (group_any[h]) first[4*g +: 4] = '0;
    end
    return first;
  endfunction

  function automatic logic [15:0] state_is(input logic [15:0][1:0] states, input logic [1:0] state);
    logic [15:0] match;
    for (int e = 0; e < 16; e++) match[e] = states[e] == state;
    return match;
  endfunction

  function automatic logic [3:0] index_of(input logic [15:0] one_hot);
    logic [3:0] index;
    index = '0;
    for (int i = 0; i < 16; i++) if (one_hot[i]) index = index | 4'(i);
    return index;
  endfunction

  front_t   is_q, tg_q, ft_q;
  logic     is_valid;
  lookup_t  ft_look;
  logic [MISS_ENTRIES-1:0] ft_waiting, ft_waiting_next;
  tag_set_t ft_view;
  logic     squash;

  stage_t rd_q, ec_q, pf_q, m1_q, m2_q, m3_q, ad_q, dc_q, wr_q;
  logic   rd_carrier;

  logic init_busy;
  logic [SET_BITS-1:0] init_set;

  // A rejected operation in FT squashes IS, TG and FT one cycle later. They hold nothing
  // then, and their sources give the operations back because queues pop only at FT.
  logic is_live, tg_live, ft_live;
  assign is_live = is_q.valid && !squash;
  assign tg_live = tg_q.valid && !squash;
  assign ft_live = ft_q.valid && !squash;

  // ------------------------------------------------------------------
  // Miss table, write-back buffer and park list state
  // ------------------------------------------------------------------

  logic [MISS_ENTRIES-1:0]       miss_busy;
  logic [MISS_ENTRIES-1:0][7:0]  miss_set;
  logic [MISS_ENTRIES-1:0][11:0] miss_tag;
  logic [MISS_ENTRIES-1:0][1:0]  miss_way;
  logic [MISS_ENTRIES-1:0][1:0]  miss_state;
  logic [MISS_ENTRIES-1:0]       miss_pending;
  logic [MISS_ENTRIES-1:0]       miss_several;

  // per-entry fields read one at a time
  typedef struct packed {
    logic [7:0]  set;
    logic [11:0] tag;
    logic [1:0]  way;
  } entry_info_t;

  entry_info_t miss_info [MISS_ENTRIES];
  logic [6:0]  miss_head [MISS_ENTRIES];
  logic [6:0]  miss_tail [MISS_ENTRIES];
  logic [7:0]  miss_count [MISS_ENTRIES];

  logic [WB_ENTRIES-1:0] wb_busy;
  logic [WB_ENTRIES-1:0] wb_loaded;
  logic [WB_ENTRIES-1:0] wb_pending;

  // requests in flight, kept across a core reset
  logic [MISS_ENTRIES-1:0] flight_fill;
  logic [WB_ENTRIES-1:0]   flight_slot;

  logic [127:0] wb_mem   [WB_ENTRIES];
  logic [19:0]  wb_place_mem [WB_ENTRIES];
  logic [127:0] fill_mem [MISS_ENTRIES];

  (* no_rw_check *)
  payload_t   park_mem  [PARK_ENTRIES];
  (* ram_style = "block", no_rw_check *)
  logic [6:0] park_next [PARK_ENTRIES];
  logic [6:0] park_free [PARK_ENTRIES];
  logic [7:0] park_fresh;
  logic [6:0] park_free_read, park_free_write;
  logic [7:0] park_used;
  payload_t   park_read;

  // ------------------------------------------------------------------
  // Input FIFO
  // ------------------------------------------------------------------

  logic                 head_valid, select_input, pop_input;
  lane_op_t             head;
  logic [SLOT_BITS-1:0] head_slot;
  logic                 fifo_head_valid, fifo_take;
  lane_op_t             fifo_head;
  logic [SLOT_BITS-1:0] fifo_head_slot, input_write_slot;

  lane_input u_input (
    .clk        (clk),
    .rst        (rst),
    .open       (!rst && !init_busy),
    .in_valid   (in_valid),
    .in_space   (in_space),
    .in_op      (in_op),
    .take       (fifo_take),
    .pop        (pop_input),
    .rewind     (squash),
    .head_valid (fifo_head_valid),
    .head       (fifo_head),
    .head_slot  (fifo_head_slot),
    .write_slot (input_write_slot)
  );

  // Keep the fields that issue never looks at in block RAM by input slot, and read them as the
  // operation leaves TG. A slot is rewritten only after its operation pops at FT. Each source's
  // read register is cleared when the operation in TG comes from another source, so FT merges
  // the sources with an OR.
  (* ram_style = "block", no_rw_check *)
  fields_t input_fields_mem [LANE_IN_DEPTH];

  always_ff @(posedge clk) begin
    if (in_valid) input_fields_mem[input_write_slot] <= fields_of(in_op);
  end

  // The FIFO head is taken whenever the staging register is empty, so the FIFO's take comes from
  // registers. IS takes the staged operation, or the FIFO head directly while nothing is staged,
  // so staging adds no latency. A head taken and issued in the same cycle is written to the
  // staging register anyway and left invalid, which keeps the issue choice off its enable. A
  // squash empties it, because the rewind offers its operation again.
  lane_op_t             staged_op;
  logic [SLOT_BITS-1:0] staged_input_slot;
  logic                 staged_valid;

  assign fifo_take  = fifo_head_valid && !staged_valid;
  assign head_valid = (staged_valid || fifo_head_valid) && !squash;
  assign head       = staged_valid ? staged_op : fifo_head;
  assign head_slot  = staged_valid ? staged_input_slot : fifo_head_slot;

  always_ff @(posedge clk) begin
    if (rst)         staged_valid <= 1'b0;
    else if (squash) staged_valid <= fifo_take;
    else             staged_valid <= (staged_valid || fifo_take) && !select_input;
  end

  always_ff @(posedge clk) begin
    if (fifo_take) begin
      staged_op         <= fifo_head;
      staged_input_slot <= fifo_head_slot;
    end
  end

  // ------------------------------------------------------------------
  // IS: select and stall
  // ------------------------------------------------------------------

  logic ft_reject;
  logic room_word, room_read;

  // IS holds while a table write on its set is in FT to DC, or while TG holds an operation on its
  // own bucket and both will execute. The stalls are registered a cycle early. The write stall compares the set only, which costs far less than the
  // bucket and still keeps a burst of writes off other sets. An operation from PK waits behind a
  // write on any set instead, because its set is read from the miss table too late in the cycle
  // for the compare.
  logic                    stall_spacing, stall_write;
  logic                    is_spacing, is_advance, is_load;
  logic [MISS_ENTRIES-1:0] tg_search;

  // No operation enters IS in the squash cycle, so PK is loaded first and its fill or replay goes
  // ahead of a sweep operation offered again.
  assign is_spacing = tg_live && stall_spacing;
  assign is_advance = is_live && !stall_write && !is_spacing && !prof_hold;
  assign is_load    = !init_busy && !squash && (!is_live || is_advance);

  // Replays taken from PK and not yet past FT, one bit per miss-table entry. A fill in PK to FT is
  // marked in its entry's state instead.
  logic [MISS_ENTRIES-1:0] is_replays, tg_replays, ft_replays;
  logic                    sweep_taken, sweep_passes;

  assign sweep_taken  = (is_live && is_q.source == SRC_SWEEP) || (tg_live && tg_q.source == SRC_SWEEP)
                        || (ft_live && ft_q.source == SRC_SWEEP) || sweep_ready;

  // ------------------------------------------------------------------
  // PK: the next fill, replay or way claim, picked from registers
  // ------------------------------------------------------------------

  logic                    pk_valid, pk_fill, pk_claim, pk_load, pk_take;
  logic [3:0]              pk_entry;
  logic [MISS_ENTRIES-1:0] pk_onehot, pk_replay;
  logic [MISS_ENTRIES-1:0] miss_wayless, miss_due, miss_sweep;
  logic [MISS_ENTRIES-1:0][3:0] miss_ahead;
  logic [MISS_ENTRIES-1:0]      miss_first;

  assign pk_replay = (pk_valid && !pk_fill && !pk_claim) ? pk_onehot : '0;

  // A replay waits while IS holds one of its entry, and PK is empty in the cycle after a replay
  // leaves it, so replays of one entry enter IS three cycles apart. At most one is then in TG or
  // FT, and the several flag tells whether the entry has another parked operation for this one.
  // A due claim goes ahead of the replays, because chains that keep growing on the other entries
  // would otherwise hold it back for as long as they last. After a claim has passed FT the replays
  // go first until one of them has passed, because a claim that fails can be due again at every
  // reject and would otherwise keep every replay out of FT.
  logic                    replay_turn;
  logic [MISS_ENTRIES-1:0] fill_ready, replay_ready, claim_ready;
  logic [MISS_ENTRIES-1:0] pk_fill_first, replay_first, claim_first, pk_next_onehot;
  logic                    pk_next_valid, pk_next_fill, pk_next_claim;

  // The first replay after a fill goes ahead of the other replays, so that long chains on lower
  // entries do not hold back the answer to a miss whose fill has returned.
  logic [MISS_ENTRIES-1:0] miss_fresh, replay_fresh;

  always_comb begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      fill_ready[e]   = miss_busy[e] && miss_state[e] == FILL_READY;
      replay_ready[e] = miss_busy[e] && miss_state[e] == FILL_INSTALLED && !is_replays[e]
                        && (!(tg_replays[e] || ft_replays[e]) || miss_several[e]);
      claim_ready[e]  = miss_busy[e] && miss_wayless[e] && miss_due[e] && miss_first[e];
    end
    pk_fill_first  = first_of(fill_ready);
    replay_fresh   = replay_ready & miss_fresh;
    replay_first   = |replay_fresh ? first_of(replay_fresh) : first_of(replay_ready);
    claim_first    = first_of(claim_ready);
    pk_next_fill   = |fill_ready;
    pk_next_claim  = !pk_next_fill && |claim_ready && !(replay_turn && |replay_ready);
    pk_next_valid  = |fill_ready || |replay_ready || |claim_ready;
    pk_next_onehot = pk_next_fill ? pk_fill_first : pk_next_claim ? claim_first : replay_first;
  end

  // The squash cycle empties PK and loads nothing, and every issued fill is marked ready again.
  // PK is not loaded in the cycle in which IS takes a replay or claim from it, so the pick never
  // looks at PK itself: the entry is in IS by the next pick, where the pick rule sees it.
  assign pk_load = !init_busy && !squash && (!pk_valid || (pk_take && pk_fill));

  // mark an entry fresh from its install to its first replay
  always_ff @(posedge clk) begin
    if (rst) begin
      miss_fresh <= '0;
    end else begin
      if (ft_live && !ft_q.fill && ft_q.source == SRC_REPLAY) miss_fresh[ft_q.entry] <= 1'b0;
      if (ft_live && ft_q.fill) miss_fresh[ft_q.entry] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || squash) pk_valid <= 1'b0;
    else if (pk_load)  pk_valid <= pk_next_valid;
    else if (pk_take)  pk_valid <= 1'b0;
    if (pk_load) begin
      pk_fill   <= pk_next_fill;
      pk_claim  <= pk_next_claim;
      pk_onehot <= pk_next_onehot;
      pk_entry  <= pk_next_fill ? index_of(pk_fill_first) : pk_next_claim ? index_of(claim_first)
                                                                          : index_of(replay_first);
    end
  end

  // build the IS operation
  logic        select_pk, select_sweep;
  logic        input_ready, sweep_ready_to_take;
  entry_info_t pick_info;
  lane_op_t    new_op;
  logic [6:0]  next_after_tg, next_after_ft, replay_slot;
  logic        ft_is_replay;

  assign ft_is_replay = ft_live && !ft_q.fill && ft_q.source == SRC_REPLAY;

  // give the replays the turn after a claim
  always_ff @(posedge clk) begin
    if (rst)                          replay_turn <= 1'b0;
    else if (ft_is_replay)            replay_turn <= 1'b0;
    else if (ft_live && ft_q.claim)   replay_turn <= 1'b1;
  end

  // A set held after a failed claim takes no new operation, so that the pins of its hits lapse. The
  // hold filters the choice rather than stalling IS, because the claim itself must pass IS.
  logic                hold_valid;
  logic [SET_BITS-1:0] hold_set;

  assign input_ready         = head_valid && (head.kind == OP_READ ? room_read : room_word)
                               && !(hold_valid && head.set == hold_set);
  assign sweep_ready_to_take = sweep_valid && !sweep_taken && !(hold_valid && sweep_op.set == hold_set);

  // PK loads in the cycle after the squash, so new operations wait for that cycle as well.
  logic squash_after;

  always_ff @(posedge clk) begin
    if (rst) squash_after <= 1'b0;
    else     squash_after <= squash;
  end

  always_comb begin
    select_pk    = is_load && pk_valid;
    select_sweep = is_load && !pk_valid && !squash_after && sweep_ready_to_take;
    select_input = is_load && !pk_valid && !squash_after && !sweep_ready_to_take && input_ready;
  end

  assign pk_take = select_pk;

  // the choice by source, which only the testbench's traces read
  /* verilator lint_off UNUSEDSIGNAL */
  logic select_fill, select_replay;
  /* verilator lint_on UNUSEDSIGNAL */

  assign select_fill   = select_pk && pk_fill;
  assign select_replay = select_pk && !pk_fill && !pk_claim;

  // The previous replay of the entry, if it is still ahead, is in TG or FT.
  always_comb begin
    if (|(tg_replays & pk_onehot))      replay_slot = next_after_tg;
    else if (|(ft_replays & pk_onehot)) replay_slot = next_after_ft;
    else                                replay_slot = miss_head[pk_entry];
  end

  assign pick_info = miss_info[pk_entry];
  assign new_op    = sweep_ready_to_take ? sweep_op : head;

  // Only the valid bit depends on the choice being taken. The other fields are loaded whatever
  // is chosen, to keep the late select off their enables and resets.
  front_t is_next;

  always_comb begin
    is_next.valid      = select_pk || select_sweep || select_input;
    is_next.fill       = pk_valid && pk_fill;
    is_next.claim      = pk_valid && pk_claim;
    is_next.first      = 1'b0;
    is_next.source     = pk_valid ? (pk_fill || pk_claim ? SRC_FILL : SRC_REPLAY)
                         : sweep_ready_to_take ? SRC_SWEEP : SRC_INPUT;
    is_next.entry      = pk_entry;
    is_next.way        = pick_info.way;
    is_next.park_slot  = replay_slot;
    is_next.bucket     = new_op.bucket;
    is_next.set        = pk_valid ? pick_info.set : new_op.set;
    is_next.tag        = pk_valid ? pick_info.tag : new_op.tag;
    is_next.input_slot = head_slot;
    is_next.from_sweep = !pk_valid && sweep_ready_to_take;
    is_next.kind       = (pk_valid && pk_claim) ? (|(miss_sweep & pk_onehot) ? OP_SWEEP : OP_DESC) : new_op.kind;
  end

  // Only one sweep operation is in IS to FT at a time, so its fields wait in one register.
  fields_t sweep_fields;

  always_ff @(posedge clk) begin
    if (select_sweep) sweep_fields <= fields_of(sweep_op);
  end

  front_t is_held;

  always_comb begin
    is_q       = is_held;
    is_q.valid = is_valid;
  end

  always_ff @(posedge clk) begin
    if (rst || squash) begin
      is_valid   <= 1'b0;
      is_replays <= '0;
    end else if (is_load) begin
      is_valid   <= is_next.valid;
      is_replays <= (select_pk && !pk_fill && !pk_claim) ? pk_onehot : '0;
    end

    if (rst) begin
      tg_q.valid <= 1'b0;
      tg_replays <= '0;
      ft_replays <= '0;
    end else begin
      tg_q.valid <= is_advance;
      tg_replays <= is_advance ? is_replays : '0;
      ft_replays <= tg_live ? tg_replays : '0;
    end

    if (is_load) is_held <= is_next;

    tg_q.fill       <= is_q.fill;
    tg_q.claim      <= is_q.claim;
    tg_q.source     <= is_q.source;
    tg_q.bucket     <= is_q.bucket;
    tg_q.set        <= is_q.set;
    tg_q.tag        <= is_q.tag;
    tg_q.way        <= is_q.way;
    tg_q.entry      <= is_q.entry;
    tg_q.park_slot  <= is_q.park_slot;
    tg_q.input_slot <= is_q.input_slot;
    tg_q.from_sweep <= is_q.from_sweep;
    tg_q.first      <= is_q.first;
    tg_q.kind       <= is_q.kind;
  end

  // Keep the kind of a parked operation in LUT RAM as well and read it while the replay waits
  // in IS, because the stall register needs it early in TG and the block RAM output arrives late.
  typedef struct packed {
    logic       first;
    logic       from_sweep;
    logic [1:0] kind;
  } parked_kind_t;

  parked_kind_t park_kind_mem [PARK_ENTRIES];
  parked_kind_t park_kind_read;
  logic         park_read_write;

  always_ff @(posedge clk) park_kind_read <= park_kind_mem[is_q.park_slot];

  assign park_read_write = park_kind_read.kind == OP_WRITE;

  // read the fields of each source as the operation leaves TG
  logic tg_from_input, tg_from_replay, tg_from_sweep;

  assign tg_from_input  = tg_q.source == SRC_INPUT;
  assign tg_from_replay = tg_q.source == SRC_REPLAY && !tg_q.fill;
  assign tg_from_sweep  = tg_q.source == SRC_SWEEP;

  fields_t input_read, sweep_read, ft_fields;

  always_ff @(posedge clk) begin
    if (!tg_from_input) input_read <= '0;
    else                input_read <= input_fields_mem[tg_q.input_slot];
  end

  always_ff @(posedge clk) begin
    if (!tg_from_replay) park_read <= '0;
    else                 park_read <= park_mem[tg_q.park_slot];
  end

  always_ff @(posedge clk) begin
    if (!tg_from_sweep) sweep_read <= '0;
    else                sweep_read <= sweep_fields;
  end

  assign ft_fields = input_read | park_read.fields | sweep_read;

  // ------------------------------------------------------------------
  // TG: tag compare, miss-table search, victim choice
  // ------------------------------------------------------------------

  (* no_rw_check *)
  tag_set_t   tag_mem [SETS];
  tag_set_t   tag_read, tg_view;
  logic       tag_forward;
  tag_set_t   tag_forward_data;

  // drain walk hook
  logic                flush_reading, flush_dropping;
  logic [SET_BITS-1:0] flush_set;

  // Read the walk's set whenever IS is empty. An empty IS still holds the fields of the input head,
  // which are unknown until the lane's first operation arrives, and no stage uses that read.
  logic [SET_BITS-1:0] tag_read_set;

  assign tag_read_set = (flush_reading || !is_valid) ? flush_set : is_q.set;

  always_ff @(posedge clk) tag_read <= tag_mem[tag_read_set];

`ifndef SYNTHESIS
  // check that TG always compares against the read of its own set
  logic [SET_BITS-1:0] tag_read_from;

  always_ff @(posedge clk) begin
    tag_read_from <= tag_read_set;
    if (!rst && tg_q.valid && tag_read_from != tg_q.set)
      $error("tag RAM read at set %0d for an operation on set %0d in TG", tag_read_from, tg_q.set);
  end
`endif

  // take the write of the cycle before, which the RAM read missed
  assign tg_view = tag_forward ? tag_forward_data : tag_read;

  // the way that the operation in FT takes or keeps in this set this cycle
  logic            ft_same_set, ft_set_match, ft_would_miss;
  logic            ft_hit_any;
  logic [1:0]      ft_hit_way;

  // TG registers the matching ways and FT reduces them, which keeps one level off the path from
  // the tag RAM.
  assign ft_hit_any = |ft_look.way_match;
  assign ft_hit_way = way_index(ft_look.way_match);
  logic [WAYS-1:0] ft_way_mask, ft_retag_mask;
  logic [1:0]      ft_way;

  // FT's resources, each free unless busy or still in flight
  logic [MISS_ENTRIES-1:0] free_entries;
  logic [WB_ENTRIES-1:0]   free_slots;
  logic [3:0]              free_entry, free_slot;
  logic                    entry_free, slot_free;

  always_comb begin
    free_entries = lowest_one(~(miss_busy | flight_fill));
    free_slots   = lowest_one(~(wb_busy | flight_slot));
    free_entry   = index_of(free_entries);
    entry_free   = !(&(miss_busy | flight_fill));
    free_slot    = index_of(free_slots);
    slot_free    = !(&(wb_busy | flight_slot));
  end

  // FT takes its resources from flags registered in TG. Two free, or one with no new operation or
  // claim in FT to take it first, leave at least one for the operation that follows into FT.
  logic entries_two, slots_two;

  assign entries_two = |(~(miss_busy | flight_fill) & ~free_entries);
  assign slots_two   = |(~(wb_busy | flight_slot) & ~free_slots);

  // A new miss or an open claim takes its victim way when one is legal and a write-back slot is
  // there for a valid victim. A new miss on a set where an entry already waits for a way waits too.
  logic ft_new, ft_claim, ft_claim_open, ft_can_take;

  assign ft_new        = ft_live && (ft_q.source == SRC_SWEEP || ft_q.source == SRC_INPUT);
  assign ft_claim      = ft_live && ft_q.claim;
  assign ft_claim_open = ft_look.claim_open;
  assign ft_can_take   = ft_look.victim_found && (!ft_look.victim_used || ft_look.slot_ok) && !flush_dropping;
  assign ft_same_set   = ft_live && ft_set_match;
  assign ft_would_miss = ft_can_take
                         && (ft_q.claim ? ft_claim_open
                                        : (ft_q.source == SRC_SWEEP || ft_q.source == SRC_INPUT)
                                          && !ft_look.entry_match && !ft_hit_any && !ft_look.set_waiting);

  always_comb begin
    if (ft_q.fill || ft_q.source == SRC_REPLAY) ft_way = ft_q.way;
    else if (ft_hit_any)                        ft_way = ft_hit_way;
    else                                        ft_way = ft_look.victim_way;
    ft_way_mask   = ft_same_set ? WAYS'(1) << ft_way : '0;
    ft_retag_mask = (ft_same_set && ft_would_miss) ? ft_look.victim : '0;
  end

  // Compare the tag with the RAM output and with the forwarded set side by side, and choose the
  // result late, to keep the forwarding multiplexer off the path from the block RAM.
  logic [WAYS-1:0] way_match, match_read, match_forward;

  // Build the compare from the RAM as a tree of two-bit compares, kept as nets, because the
  // mapper otherwise chains them and takes the late RAM bits through six levels.
  (* keep *) logic [WAYS-1:0][5:0] pair_equal;
  (* keep *) logic [WAYS-1:0][1:0] half_equal;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      for (int k = 0; k < 6; k++)
        pair_equal[w][k] = tag_read.tag[w][2*k +: 2] == tg_q.tag[2*k +: 2];
      half_equal[w][0] = &pair_equal[w][3:0];
      half_equal[w][1] = &pair_equal[w][5:4] && tag_read.valid[w] && !ft_retag_mask[w];
      match_read[w]    = &half_equal[w];
      match_forward[w] = tag_forward_data.valid[w] && tag_forward_data.tag[w] == tg_q.tag
                         && !ft_retag_mask[w];
    end
    way_match = tag_forward ? match_forward : match_read;
  end

  // Reserved and pinned ways are found for the operation in IS a cycle early, with that cycle's
  // FT update, and registered for TG. Only the way of the operation now in FT is added here.
  logic [3:0]      tg_match_entry;
  logic [WAYS-1:0] way_reserved, way_pinned, tg_pinned;

  always_comb begin
    tg_match_entry = '0;
    for (int e = 0; e < MISS_ENTRIES; e++)
      if (tg_search[e]) tg_match_entry = 4'(e);
  end

  assign way_pinned = ft_way_mask | tg_pinned;

  // Pick the victim as one-hot, the legal way that goes first in the order. The FT operation's
  // own way is excluded, and its order update keeps the order of the others.
  function automatic logic [WAYS-1:0] first_legal(input logic [5:0] first,
                                                   input logic [WAYS-1:0] legal);
    logic [WAYS-1:0][WAYS-1:0] ahead;
    logic [WAYS-1:0]           pick;

    ahead = order_of(first);
    for (int w = 0; w < WAYS; w++) begin
      pick[w] = legal[w];
      for (int u = 0; u < WAYS; u++)
        if (u != w && legal[u] && !ahead[w][u]) pick[w] = 1'b0;
    end
    return pick;
  endfunction

  logic [WAYS-1:0] way_legal, victim_pick, pick_read, pick_forward;
  logic            victim_used, used_read, used_forward;

  always_comb begin
    way_legal    = ~way_reserved & ~way_pinned;
    pick_read    = first_legal(tag_read.first, way_legal);
    pick_forward = first_legal(tag_forward_data.first, way_legal);
    used_read    = |(pick_read & tag_read.valid);
    used_forward = |(pick_forward & tag_forward_data.valid);
    victim_pick  = tag_forward ? pick_forward : pick_read;
    victim_used  = tag_forward ? used_forward : used_read;
  end

  // ------------------------------------------------------------------
  // FT: fate
  // ------------------------------------------------------------------

  logic park_room;
  assign park_room = !park_used[7];

  // FT's own view still holds the victim's tag, because the write forwarded into it touched
  // only the way of the operation ahead, which TG kept out of the victim choice.
  logic [11:0] ft_victim_tag;
  assign ft_victim_tag = ft_view.tag[ft_look.victim_way];

  logic ft_pass_fill, ft_pass_replay, ft_park, ft_hit, ft_miss, ft_through, ft_passes;
  logic ft_miss_way, ft_claim_takes, ft_claim_fails;

  // A miss takes an entry and a park slot, and a way only when one can be taken. A claim is never
  // rejected.
  assign ft_pass_fill   = ft_live && ft_q.fill;
  assign ft_pass_replay = ft_is_replay;
  assign ft_park        = ft_new && ft_look.entry_match && park_room;
  assign ft_hit         = ft_new && !ft_look.entry_match && ft_hit_any;
  assign ft_miss        = ft_new && !ft_look.entry_match && !ft_hit_any && ft_look.entry_ok && park_room
                          && !flush_dropping;
  assign ft_miss_way    = ft_miss && ft_would_miss;
  assign ft_claim_takes = ft_claim && ft_would_miss;
  assign ft_claim_fails = ft_claim && ft_claim_open && !ft_would_miss && !flush_dropping;
  assign ft_reject      = ft_new && !ft_park && !ft_hit && !ft_miss && !ft_through;
  assign ft_passes      = ft_pass_fill || ft_pass_replay || ft_park || ft_hit || ft_miss || ft_through
                          || ft_claim;

  // A miss while the lane is dropping takes nothing and goes straight on, to be answered as dropped.
  assign ft_through = ft_new && !ft_look.entry_match && !ft_hit_any && flush_dropping;

  always_ff @(posedge clk) begin
    if (rst) squash <= 1'b0;
    else     squash <= ft_reject;
  end

  // the entry an FT operation parks on or replays from
  logic [3:0] ft_entry, ft_count_entry;
  logic [7:0] ft_count;
  logic       replay_frees;

  assign ft_entry     = ft_count_entry;
  assign ft_count     = miss_count[ft_entry];
  assign replay_frees = ft_pass_replay && !miss_several[ft_q.entry];

  // allocate a park slot
  logic [6:0] park_alloc;
  assign park_alloc = park_fresh[7] ? park_free[park_free_read] : park_fresh[6:0];

  payload_t ft_parked;

  assign ft_parked = '{from_sweep: ft_q.from_sweep, kind: ft_q.kind, fields: ft_fields, timestamp: now};

  // Form the new tag set from the FT registers alone, and let the fate decide only the write
  // enable. The forwarding copies take the set whenever a write would follow from the lookup,
  // because after a reject the squash empties every stage that could use them.
  logic     tag_write, tag_would_write;
  tag_set_t tag_write_data, tag_installed;

  assign tag_would_write = ft_live && !ft_q.fill && !flush_dropping
                           && (ft_q.claim                  ? ft_would_miss
                               : ft_q.source == SRC_REPLAY ? ft_q.kind != OP_SWEEP
                               : !ft_look.entry_match && (ft_hit_any ? ft_q.kind != OP_SWEEP : ft_would_miss));
  assign tag_write       = ft_miss_way || ft_claim_takes
                           || ((ft_hit || ft_pass_replay) && ft_q.kind != OP_SWEEP && !flush_dropping);

  always_comb begin
    tag_installed = ft_view;
    if (ft_would_miss) begin
      tag_installed.valid[ft_way] = 1'b1;
      tag_installed.tag[ft_way]   = ft_q.tag;
    end
    tag_write_data = touch(tag_installed, ft_way, ft_would_miss && ft_q.kind == OP_SWEEP);
  end

  // Hold FT's write for a cycle, so that the fate reaches a register rather than the RAM's port.
  logic                tw_valid;
  logic [SET_BITS-1:0] tw_set;
  tag_set_t            tw_data;

  always_ff @(posedge clk) begin
    if (rst) tw_valid <= 1'b0;
    else     tw_valid <= tag_write && !init_busy;
    tw_set  <= ft_q.set;
    tw_data <= tag_write_data;
  end

  always_ff @(posedge clk) begin
    if (init_busy)     tag_mem[init_set] <= '{valid: '0, tag: '0, first: ORDER_RESET};
    else if (tw_valid) tag_mem[tw_set] <= tw_data;
  end

  // The read for the operation leaving IS misses both FT's write and the held one, and the newer
  // of the two on its set is forwarded as one copy.
  logic ft_to_is, tw_to_is;

  assign ft_to_is = tag_would_write && ft_q.set == is_q.set;
  assign tw_to_is = tw_valid && tw_set == is_q.set;

  always_ff @(posedge clk) begin
    if (rst) tag_forward <= 1'b0;
    else     tag_forward <= !init_busy && (ft_to_is || tw_to_is);
    tag_forward_data <= ft_to_is ? tag_write_data : tw_data;
  end

  // move TG to FT with this cycle's FT update
  always_ff @(posedge clk) begin
    if (rst) begin
      ft_q.valid <= 1'b0;
    end else begin
      ft_q       <= tg_q;
      ft_q.valid <= tg_live;
      if (tg_from_replay) {ft_q.first, ft_q.from_sweep, ft_q.kind} <= park_kind_read;
    end

    ft_look.entry_match  <= |tg_search;
    ft_count_entry       <= (tg_q.fill || tg_q.claim || tg_q.source == SRC_REPLAY) ? tg_q.entry : tg_match_entry;
    ft_look.match_entry  <= tg_match_entry;
    ft_look.way_match    <= way_match;
    ft_look.victim       <= victim_pick;
    ft_look.victim_way   <= way_index(victim_pick);
    ft_look.victim_found <= |way_legal;
    ft_look.victim_used  <= victim_used;
    ft_look.way_unreserved <= !(&way_reserved);
    ft_look.set_waiting  <= |ft_waiting_next;
    ft_look.entry_ok     <= entries_two || (entry_free && !ft_new);
    ft_look.slot_ok      <= slots_two || (slot_free && !ft_new && !ft_q.claim);
    ft_look.claim_open   <= |(miss_wayless & (MISS_ENTRIES'(1) << tg_q.entry))
                            && !(ft_claim_takes && ft_q.entry == tg_q.entry);

    ft_view <= (tag_would_write && ft_set_match) ? tag_write_data : tg_view;
  end

  // queues pop when their operation passes FT
  assign pop_input    = ft_passes && ft_new && ft_q.source == SRC_INPUT;
  assign sweep_passes = ft_passes && ft_new && ft_q.source == SRC_SWEEP;

  // The sweep engine sees the take a cycle later from a register, so that its slot logic does not
  // wait on FT. The slot then stays valid for one more cycle, and sweep_taken covers that cycle.
  always_ff @(posedge clk) begin
    if (rst) sweep_ready <= 1'b0;
    else     sweep_ready <= sweep_passes;
  end

  // lane entry
  always_comb begin
    trace_valid = ft_passes && ft_new;
    trace_op = '{kind: ft_q.kind, bucket: ft_q.bucket, set: ft_q.set, tag: ft_q.tag,
                 length: ft_fields.length, precolor: ft_fields.precolor,
                 result_tag: ft_fields.result_tag, write_committed: ft_fields.write_committed,
                 write_peak: ft_fields.write_peak, write_profile: ft_fields.write_profile,
                 timestamp: now};
  end

  assign trace_fate = ft_park ? 2'd2 : (ft_miss || ft_through) ? 2'd1 : 2'd0;

  // Count an operation when it passes FT for the last time, a miss and a park at their replay.
  // One that is dropped then counts only in DROPPED, through its result.
  assign stat_hit  = ft_hit && !flush_dropping;
  assign stat_miss = ft_pass_replay && ft_q.first && !flush_dropping;
  assign stat_park = ft_pass_replay && !ft_q.first && !flush_dropping;

  // the operation leaving FT, and the data RAM read for RD
  logic [1:0] ft_read_way;
  stage_t     rd_next;

  assign ft_read_way = (ft_new || ft_q.claim) ? (ft_hit_any ? ft_hit_way : ft_look.victim_way) : ft_q.way;

  always_comb begin
    rd_next                 = '0;
    rd_next.valid           = ft_pass_fill || ft_pass_replay || ft_hit || ft_miss_way || ft_claim_takes
                              || ft_through;
    rd_next.fill            = ft_q.fill;
    rd_next.dropped         = flush_dropping && !ft_q.fill;
    rd_next.from_sweep      = ft_q.from_sweep;
    rd_next.kind            = ft_q.kind;
    rd_next.set             = ft_q.set;
    rd_next.way             = ft_read_way;
    rd_next.tag             = ft_q.tag;
    rd_next.timestamp       = ft_new ? now : park_read.timestamp;
    rd_next.length          = ft_fields.length;
    rd_next.precolor        = ft_fields.precolor;
    rd_next.result_tag      = ft_fields.result_tag;
    rd_next.write_committed = ft_fields.write_committed;
    rd_next.write_peak      = ft_fields.write_peak;
    rd_next.write_profile   = ft_fields.write_profile;
  end

  // RD takes the code word from the data RAM, from the write in WR that the RAM read misses,
  // or for a fill from the fill data. Each read register is cleared unless it is the one taken,
  // so RD merges them with an OR.
  // The read misses the code words of the operations in WR and DW, which reach the RAM at the
  // end of the next cycle and of this one. The one in WR is the newer.
  logic                ft_meets_write, ft_meets_dw, take_ram, take_written;
  logic                dw_valid;
  logic [SET_BITS+1:0] dw_address;
  logic [127:0]        dw_code;

  // The set compares are made a cycle early, against the operations then in DC and WR, so FT
  // compares only the way.
  logic wr_set_match, dw_set_match;

  always_ff @(posedge clk) begin
    wr_set_match <= dc_q.valid && !dc_q.dropped && dc_q.set == tg_q.set;
    dw_set_match <= wr_q.valid && !wr_q.dropped && wr_q.set == tg_q.set;
  end

  assign ft_meets_write = wr_set_match && wr_q.way == ft_read_way;
  assign ft_meets_dw    = dw_set_match && dw_address[1:0] == ft_read_way;
  assign take_ram       = !ft_q.fill && !ft_meets_write && !ft_meets_dw;
  assign take_written   = !ft_q.fill && (ft_meets_write || ft_meets_dw);

  (* no_rw_check *)
  logic [127:0] data_mem [SETS * WAYS];
  logic [127:0] data_read, fill_read;

  // drain walk hook
  // The walk reads while the lane holds nothing, so the other two read registers are cleared
  // then and RD's OR passes the walk's entry alone.
  logic [SET_BITS+1:0] flush_address, data_address;
  logic                data_clear;

  assign data_address = flush_reading ? flush_address : {ft_q.set, ft_read_way};
  assign data_clear   = !take_ram && !flush_reading;

  always_ff @(posedge clk) begin
    if (data_clear) data_read <= '0;
    else            data_read <= data_mem[data_address];
  end

  always_ff @(posedge clk) begin
    if (!ft_q.fill || flush_reading) fill_read <= '0;
    else                             fill_read <= fill_mem[ft_q.entry];
  end

  logic       rd_victim_used;
  logic [3:0] rd_wb_slot;

  always_ff @(posedge clk) begin
    if (rst) rd_q.valid <= 1'b0;
    else     rd_q <= rd_next;
    rd_carrier     <= ft_miss_way || ft_claim_takes;
    rd_victim_used <= ft_look.victim_used;
    rd_wb_slot     <= free_slot;
  end

  // ------------------------------------------------------------------
  // IS stalls, one cycle ahead
  // ------------------------------------------------------------------

  function automatic logic same_bucket(input logic [7:0] set_a, input logic [11:0] tag_a,
                                       input logic [7:0] set_b, input logic [11:0] tag_b);
    return set_a == set_b && tag_a == tag_b;
  endfunction

  function automatic logic stage_write(input stage_t op);
    return op.valid && !op.fill && op.kind == OP_WRITE;
  endfunction

  // find the table writes that will be in FT to DC next cycle on a set
  logic tg_write, ft_write;

  assign tg_write = tg_live && !tg_q.fill
                    && (tg_q.source == SRC_REPLAY ? park_read_write : tg_q.kind == OP_WRITE);
  // A table write that misses while the lane drops goes on to RD as well, and is counted too.
  assign ft_write = (ft_pass_replay || ft_hit || ft_through) && ft_q.kind == OP_WRITE;

  logic any_write_ahead;

  assign any_write_ahead = tg_write || ft_write || (stage_write(rd_q) && !rd_carrier) || stage_write(ec_q)
                           || stage_write(pf_q) || stage_write(m1_q) || stage_write(m2_q)
                           || stage_write(m3_q) || stage_write(ad_q);

  function automatic logic write_ahead(input logic [7:0] set);
    return (tg_write && tg_q.set == set) || (ft_write && ft_q.set == set)
           || (stage_write(rd_q) && rd_q.set == set && !rd_carrier) || (stage_write(ec_q) && ec_q.set == set)
           || (stage_write(pf_q) && pf_q.set == set) || (stage_write(m1_q) && m1_q.set == set)
           || (stage_write(m2_q) && m2_q.set == set) || (stage_write(m3_q) && m3_q.set == set)
           || (stage_write(ad_q) && ad_q.set == set);
  endfunction

  // Search the miss table for the operation in IS, and apply this cycle's FT update last. The set
  // compare is shared with the reserved ways.
  (* keep *) logic [MISS_ENTRIES-1:0] is_search_held;
  logic [MISS_ENTRIES-1:0]            is_search, is_set_held, is_freeing;

  always_comb begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      is_set_held[e]    = miss_busy[e] && miss_set[e] == is_q.set;
      is_search_held[e] = is_set_held[e] && miss_tag[e] == is_q.tag;
      is_freeing[e]     = replay_frees && ft_q.entry == 4'(e);
    end
    for (int e = 0; e < MISS_ENTRIES; e++)
      is_search[e] = is_search_held[e] && !is_freeing[e];
    if (ft_miss && same_bucket(ft_q.set, ft_q.tag, is_q.set, is_q.tag)) is_search = is_search | free_entries;
  end

  // ways of the IS set reserved by the miss table or pinned in RD to DC next cycle
  function automatic logic [WAYS-1:0] pin(input stage_t op, input logic [7:0] set);
    return (op.valid && op.set == set) ? WAYS'(1) << op.way : '0;
  endfunction

  logic [WAYS-1:0] is_reserved, is_pinned;

  always_comb begin
    is_reserved = '0;
    for (int e = 0; e < MISS_ENTRIES; e++)
      if (is_set_held[e] && !is_freeing[e] && !miss_wayless[e]) is_reserved[miss_way[e]] = 1'b1;
    if ((ft_miss_way || ft_claim_takes) && ft_q.set == is_q.set) is_reserved[ft_look.victim_way] = 1'b1;

    is_pinned = pin(ec_q, is_q.set) | pin(pf_q, is_q.set) | pin(m1_q, is_q.set) | pin(m2_q, is_q.set)
                | pin(m3_q, is_q.set) | pin(ad_q, is_q.set);
    if (!rd_carrier) is_pinned = is_pinned | pin(rd_q, is_q.set);
    if ((ft_pass_fill || ft_pass_replay || ft_hit || ft_through) && ft_q.set == is_q.set)
      is_pinned[ft_read_way] = 1'b1;
  end

  // Find the entries waiting for a way on the set in IS, and again in TG, each time with the FT
  // update of the cycle applied. FT then holds exactly the waiting entries of its set.
  logic [MISS_ENTRIES-1:0] ft_claimed, wait_started, is_waiting, tg_waiting;

  assign ft_claimed      = ft_claim_takes ? MISS_ENTRIES'(1) << ft_q.entry : '0;
  assign wait_started    = (ft_miss && !ft_would_miss) ? free_entries : '0;
  assign is_waiting      = (is_set_held & miss_wayless & ~is_freeing & ~ft_claimed)
                           | ((ft_q.set == is_q.set) ? wait_started : '0);
  assign ft_waiting_next = (tg_waiting & ~is_freeing & ~ft_claimed) | (ft_set_match ? wait_started : '0);

  always_ff @(posedge clk) begin
    way_reserved <= is_reserved;
    tg_waiting   <= is_waiting;
    ft_waiting   <= ft_waiting_next;
    tg_pinned    <= is_pinned;
    ft_set_match <= tg_q.set == is_q.set;
  end

  // register the stalls for the operation that IS holds or loads
  logic offered_spacing, offered_write, held_write;
  logic ahead_new, ahead_parks, ahead_replay_stays;
  logic [MISS_ENTRIES-1:0] ft_replay_entry;

  // Take any replay in FT as one that may free its entry, which needs registers only.
  assign ft_replay_entry = (ft_q.valid && !ft_q.fill && ft_q.source == SRC_REPLAY)
                           ? MISS_ENTRIES'(1) << ft_q.entry : '0;

  // Predict from this cycle's state, the last one of the operation ahead in IS, whether both it and
  // the offered operation execute. Nothing from PK stalls, because a new operation on its bucket
  // in TG parks. The operation ahead parks when it finds an entry that FT does not free now, and a
  // replay ahead leaves its entry in place when more than one operation is parked on it, because
  // no other replay of the entry can be in TG or FT.
  assign ahead_new          = is_q.source == SRC_SWEEP || is_q.source == SRC_INPUT;
  assign ahead_parks        = ahead_new && |(is_search_held & ~ft_replay_entry);
  assign ahead_replay_stays = !ahead_new && !is_q.fill && !is_q.claim && |(miss_several & (MISS_ENTRIES'(1) << is_q.entry));
  assign offered_spacing    = !pk_valid && same_bucket(is_q.set, is_q.tag, new_op.set, new_op.tag)
                              && !is_q.fill && !is_q.claim && !ahead_parks && !ahead_replay_stays;
  assign offered_write      = pk_valid ? any_write_ahead : write_ahead(new_op.set);
  assign held_write      = (is_q.source == SRC_FILL || is_q.source == SRC_REPLAY) ? any_write_ahead
                                                                               : write_ahead(is_q.set);

  always_ff @(posedge clk) begin
    tg_search     <= is_search;
    stall_spacing <= is_load && offered_spacing;
    stall_write   <= is_load ? offered_write : held_write;
  end

  // ------------------------------------------------------------------
  // Park list
  // ------------------------------------------------------------------

  logic park_take, park_give;
  assign park_take = ft_park || ft_miss;
  assign park_give = ft_pass_replay;

  always_ff @(posedge clk) begin
    if (park_take) park_mem[park_alloc] <= ft_parked;
  end

  always_ff @(posedge clk) begin
    if (park_take) park_kind_mem[park_alloc] <= '{first: ft_miss, from_sweep: ft_q.from_sweep, kind: ft_q.kind};
  end

  // The link behind a replay is read from block RAM as the replay leaves IS. A link that FT
  // writes after that read is forwarded into the copies for TG and FT.
  logic [6:0] next_read, next_written, next_write_slot;
  logic       next_write, next_forward;

  assign next_write      = ft_park;
  assign next_write_slot = miss_tail[ft_look.match_entry];

  always_ff @(posedge clk) begin
    if (next_write) park_next[next_write_slot] <= park_alloc;
  end

  always_ff @(posedge clk) next_read <= park_next[is_q.park_slot];

  always_ff @(posedge clk) begin
    next_forward  <= next_write && next_write_slot == is_q.park_slot;
    next_written  <= park_alloc;
    next_after_ft <= (next_write && next_write_slot == tg_q.park_slot) ? park_alloc : next_after_tg;
  end

  assign next_after_tg = next_forward ? next_written : next_read;

  always_ff @(posedge clk) begin
    if (park_give) park_free[park_free_write] <= ft_q.park_slot;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      park_fresh      <= '0;
      park_free_read  <= '0;
      park_free_write <= '0;
      park_used       <= '0;
    end else begin
      if (park_take) begin
        if (park_fresh[7]) park_free_read <= park_free_read + 1'b1;
        else               park_fresh <= park_fresh + 1'b1;
      end
      if (park_give) park_free_write <= park_free_write + 1'b1;
      park_used <= park_used + 8'(park_take) - 8'(park_give);
    end
  end

  assign park_level = park_used;

  // ------------------------------------------------------------------
  // RD: read the entry, find the youngest older operation on the bucket
  // ------------------------------------------------------------------

  // Every older operation that this one can still meet is in PF to WR. Its way stays pinned
  // while it is there, so the set and way name the bucket.
  logic [3:0] op_id;
  logic [6:0] older_hit;
  logic       rd_older;
  logic [2:0] rd_older_age;

  always_ff @(posedge clk) begin
    if (rst) op_id <= '0;
    else     op_id <= op_id + 1'b1;
  end

  // An operation dropped by a forced drain took no way, so it is never another's older operation.
  function automatic logic same_way(input stage_t a, input stage_t b);
    return a.valid && b.valid && !a.dropped && !b.dropped && a.set == b.set && a.way == b.way;
  endfunction

  always_comb begin
    older_hit = {same_way(rd_q, wr_q), same_way(rd_q, dc_q), same_way(rd_q, ad_q), same_way(rd_q, m3_q),
                 same_way(rd_q, m2_q), same_way(rd_q, m1_q), same_way(rd_q, pf_q)};
    rd_older     = !rd_carrier && |older_hit;
    rd_older_age = '0;
    for (int s = 6; s >= 0; s--) if (older_hit[s]) rd_older_age = 3'(s);
  end

  logic [127:0] written_read, held_read, rd_code;

  assign rd_code = data_read | written_read | held_read | fill_read;

  // ------------------------------------------------------------------
  // EC, PF: correct the entry, resolve the previous visit, read the profile
  // ------------------------------------------------------------------

  // What an operation leaves for the next one on its bucket, written at PF under its id.
  typedef struct packed {
    logic [31:0] metered;
    logic [31:0] reserved;
    logic [31:0] poisoned;
    logic [9:0]  profile;
  } handed_t;

  handed_t handed_mem [16];

  logic         ec_older, pf_older;
  logic [3:0]   ec_older_id, pf_older_id, m1_older_id, m2_older_id, m3_older_id;
  logic [2:0]   ec_older_age, pf_older_age, m1_older_age, m2_older_age, m3_older_age;
  logic         m1_older, m2_older, m3_older, ad_bypass;
  logic [127:0] ec_code;
  handed_t      pf_handed, pf_prev, pf_leaves;

  always_ff @(posedge clk) begin
    ec_code      <= rd_code;
    ec_older     <= rd_older;
    ec_older_age <= rd_older_age;
    ec_older_id  <= op_id - 4'(rd_older_age);
    pf_older     <= ec_older;
    pf_older_age <= ec_older_age;
    pf_older_id  <= ec_older_id;
    pf_handed    <= handed_mem[ec_older_id];
  end

  entry_t       decoded;
  logic [119:0] decoded_bits;
  logic         decode_fixed, decode_bad;

  secded_decode u_decode (
    .clk           (clk),
    .code          (ec_code),
    .data          (decoded_bits),
    .corrected     (decode_fixed),
    .uncorrectable (decode_bad)
  );

  assign decoded = entry_t'({8'd0, decoded_bits});

  always_comb begin
    if (pf_older) begin
      pf_prev = pf_handed;
    end else begin
      pf_prev.metered  = decoded.last_visit;
      pf_prev.reserved = decoded.last_visit;
      pf_prev.poisoned = decoded.last_visit;
      pf_prev.profile  = decoded.profile;
    end

    pf_leaves = pf_prev;
    if (!pf_q.fill) begin
      if (pf_q.kind != OP_READ) pf_leaves.metered = pf_q.timestamp;
      if (pf_q.kind == OP_SWEEP || pf_q.kind == OP_WRITE) pf_leaves.reserved = pf_q.timestamp;
      if (pf_q.kind == OP_WRITE) begin
        pf_leaves.poisoned = pf_q.timestamp;
        pf_leaves.profile  = pf_q.write_profile;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pf_q.valid) handed_mem[op_id] <= pf_leaves;
  end

  assign prof_addr      = pf_prev.profile;
  assign stat_ecc_fixed = pf_q.valid && !pf_older && decode_fixed;
  assign stat_ecc_bad   = pf_q.valid && !pf_older && decode_bad;

  // ------------------------------------------------------------------
  // M1 to M3: elapsed time and refill products
  // ------------------------------------------------------------------

  logic [31:0]           m1_metered, m1_reserved_prev, m1_poisoned;
  logic [9:0]            m1_profile;
  logic [TOKEN_BITS-1:0] m1_committed, m1_peak;
  logic                  m1_reserved;

  always_ff @(posedge clk) begin
    m1_metered       <= pf_prev.metered;
    m1_reserved_prev <= pf_prev.reserved;
    m1_poisoned      <= pf_prev.poisoned;
    m1_profile       <= pf_prev.profile;
    m1_committed     <= decode_bad ? POISON_TOKENS : decoded.committed;
    m1_peak          <= decode_bad ? POISON_TOKENS : decoded.peak;
    m1_older         <= pf_older;
    m1_older_age     <= pf_older_age;
    m1_older_id      <= pf_older_id;
  end

  assign m1_reserved = prof_data.mode != 2'd0;

  // Form both elapsed times and let the profile's mode choose, because the profile arrives late
  // in the cycle from the profile table's block RAM.
  logic [31:0] m1_prev, elapsed, elapsed_metered, elapsed_reserved;

  assign m1_prev          = m1_reserved ? m1_reserved_prev : m1_metered;
  assign elapsed_metered  = m1_q.timestamp - m1_metered;
  assign elapsed_reserved = m1_q.timestamp - m1_reserved_prev;
  assign elapsed          = m1_reserved ? elapsed_reserved : elapsed_metered;

  logic [TOKEN_BITS-1:0] refill_committed, refill_peak;

  refill_product u_committed (
    .clk     (clk),
    .elapsed (elapsed),
    .rate    (prof_data.cir),
    .refill  (refill_committed)
  );

  refill_product u_peak (
    .clk     (clk),
    .elapsed (elapsed),
    .rate    (prof_data.pir),
    .refill  (refill_peak)
  );

  // carry the previous visit, profile and tokens to AD and WR
  typedef struct packed {
    logic [31:0] prev;
    logic [31:0] poisoned;
    logic [9:0]  profile;
  } visit_t;

  visit_t                m2_visit, m3_visit, ad_visit, dc_visit, wr_visit;
  logic [TOKEN_BITS-1:0] m2_committed, m2_peak, m3_committed, m3_peak;
  logic [22:0]           m2_cbs, m2_pbs, m3_cbs, m3_pbs, ad_cbs, ad_pbs;
  logic [1:0]            m2_mode, m3_mode, ad_mode;

  always_ff @(posedge clk) begin
    m2_visit     <= '{prev: m1_prev, poisoned: m1_poisoned, profile: m1_profile};
    m2_committed <= m1_committed;
    m2_peak      <= m1_peak;
    m2_cbs       <= prof_data.cbs;
    m2_pbs       <= prof_data.pbs;
    m2_mode      <= prof_data.mode;
    m2_older     <= m1_older;
    m2_older_age <= m1_older_age;
    m2_older_id  <= m1_older_id;

    m3_visit     <= m2_visit;
    m3_committed <= m2_committed;
    m3_peak      <= m2_peak;
    m3_cbs       <= m2_cbs;
    m3_pbs       <= m2_pbs;
    m3_mode      <= m2_mode;
    m3_older     <= m2_older;
    m3_older_age <= m2_older_age;
    m3_older_id  <= m2_older_id;

    ad_visit     <= m3_visit;
    ad_cbs       <= m3_cbs;
    ad_pbs       <= m3_pbs;
    ad_mode      <= m3_mode;
    ad_bypass    <= m3_older && m3_older_age == 3'd0;

    dc_visit     <= ad_visit;
    wr_visit     <= dc_visit;
  end

  // ------------------------------------------------------------------
  // Tokens of the older operation
  // ------------------------------------------------------------------

  // The older operation found at RD is in AD while this one is in M3 (age 0, the loop bypass in
  // the meter step), or later. Its tokens are kept under its id as DC forms them, so the RAM
  // holds them by the time this one reads in M3.
  logic                  out_valid;
  logic [1:0]            out_kind;
  logic [TOKEN_BITS-1:0] out_committed, out_peak;
  logic                  out_poisoned;
  logic [1:0]            out_color, out_status;
  logic                  out_update;
  logic [TOKEN_BITS-1:0] next_committed, next_peak;

  logic [2*TOKEN_BITS-1:0] token_mem [16];
  logic [TOKEN_BITS-1:0]   ad_committed, ad_peak;

  always_ff @(posedge clk) begin
    if (dc_q.valid) token_mem[op_id - 4'd5] <= {next_peak, next_committed};
  end

  always_ff @(posedge clk) begin
    if (m3_older && m3_older_age != 3'd0) {ad_peak, ad_committed} <= token_mem[m3_older_id];
    else                                  {ad_peak, ad_committed} <= {m3_peak, m3_committed};
  end

  // ------------------------------------------------------------------
  // Stage registers from RD to WR
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      ec_q.valid <= 1'b0;
      pf_q.valid <= 1'b0;
      m1_q.valid <= 1'b0;
      m2_q.valid <= 1'b0;
      m3_q.valid <= 1'b0;
      ad_q.valid <= 1'b0;
      dc_q.valid <= 1'b0;
      wr_q.valid <= 1'b0;
    end else begin
      ec_q       <= rd_q;
      ec_q.valid <= rd_q.valid && !rd_carrier;
      pf_q       <= ec_q;
      m1_q       <= pf_q;
      m2_q       <= m1_q;
      m3_q       <= m2_q;
      ad_q       <= m3_q;
      dc_q       <= ad_q;
      wr_q       <= dc_q;
    end
  end

  // ------------------------------------------------------------------
  // AD, DC: add and decide
  // ------------------------------------------------------------------

  meter_step u_step (
    .clk                 (clk),
    .rst                 (rst),
    .in_valid            (ad_q.valid),
    .in_kind             (ad_q.fill ? OP_READ : ad_q.kind),
    .in_precolor         (ad_q.precolor),
    .in_length           (ad_q.length),
    .in_bypass           (ad_bypass),
    .in_committed        (ad_committed),
    .in_peak             (ad_peak),
    .in_refill_committed (refill_committed),
    .in_refill_peak      (refill_peak),
    .in_cbs              (ad_cbs),
    .in_pbs              (ad_pbs),
    .in_mode             (ad_mode),
    .in_write_committed  (ad_q.write_committed),
    .in_write_peak       (ad_q.write_peak),
    .out_valid           (out_valid),
    .out_kind            (out_kind),
    .out_committed       (out_committed),
    .out_peak            (out_peak),
    .out_poisoned        (out_poisoned),
    .out_color           (out_color),
    .out_status          (out_status),
    .out_update          (out_update),
    .next_committed      (next_committed),
    .next_peak           (next_peak)
  );

  // ------------------------------------------------------------------
  // WR: write the entry and the result
  // ------------------------------------------------------------------

  entry_t       wr_entry;
  logic [127:0] wr_code;

  always_comb begin
    wr_entry           = '0;
    wr_entry.committed = out_committed;
    wr_entry.peak      = out_peak;
    wr_entry.profile   = (!wr_q.fill && wr_q.kind == OP_WRITE) ? wr_q.write_profile : wr_visit.profile;
    if (out_update)        wr_entry.last_visit = wr_q.timestamp;
    else if (out_poisoned) wr_entry.last_visit = wr_visit.poisoned;
    else                   wr_entry.last_visit = wr_visit.prev;
  end

  secded_encode u_encode (
    .data (wr_entry[119:0]),
    .code (wr_code)
  );

  // Write the data RAM from DW, a cycle after WR, so the encoder ends in a register. A dropped
  // operation writes nothing.
  always_ff @(posedge clk) begin
    if (rst) dw_valid <= 1'b0;
    else     dw_valid <= wr_q.valid && !wr_q.dropped;
    dw_address <= {wr_q.set, wr_q.way};
    dw_code    <= wr_code;
  end

  always_ff @(posedge clk) begin
    if (dw_valid) data_mem[dw_address] <= dw_code;
  end

  always_ff @(posedge clk) begin
    if (!take_written || !ft_meets_write || flush_reading) written_read <= '0;
    else                                                  written_read <= wr_code;
  end

  // DW's code word has a read register of its own, so the OR in RD takes it without a
  // multiplexer in front of either register.
  always_ff @(posedge clk) begin
    if (!take_written || ft_meets_write || flush_reading) held_read <= '0;
    else                                                 held_read <= dw_code;
  end

  // result word
  logic    result_write, result_read;
  result_t result;

  // Table writes from the sweep port (bulk initialisation) have no result word reserved, so
  // nothing from that port is answered, whatever its kind.
  assign result_write = wr_q.valid && !wr_q.fill && !wr_q.from_sweep && wr_q.kind != OP_SWEEP;
  assign result_read  = wr_q.kind == OP_READ;

  always_comb begin
    result.tag    = wr_q.result_tag;
    result.status = out_status;
    unique case (wr_q.kind)
      OP_WRITE: begin
        result.kind  = KIND_WRITE_DONE;
        result.color = GREEN;
      end
      OP_READ: begin
        result.kind  = KIND_READ_DATA;
        result.color = GREEN;
      end
      default: begin
        result.kind  = KIND_RESULT;
        result.color = out_color;
      end
    endcase

    // drain forced, answer as dropped
    if (wr_q.dropped) begin
      result.status = ST_DROPPED;
      result.color  = RED;
    end
  end

  // Reserve result words as an input operation is taken into IS. The squash after a reject gives
  // back those of the rejected operation and of every input operation that it empties from IS,
  // TG and FT. They are counted in the squash cycle and returned in the next, which keeps the
  // reject and the squash off the counter. That costs nothing, because no input operation is
  // taken in either cycle.
  logic [2:0] need_ft, need_tg, need_is, need_rejected, reserve_words;
  logic [4:0] return_words, squashed_words;
  logic [2:0] return_reads, squashed_reads;

  function automatic logic [2:0] words_of(input front_t op, input logic [1:0] kind);
    if (!op.valid || op.source != SRC_INPUT) return 3'd0;
    return kind == OP_READ ? 3'd5 : 3'd1;
  endfunction

  always_ff @(posedge clk) need_rejected <= ft_reject ? need_ft : 3'd0;

  assign need_ft       = words_of(ft_q, ft_q.kind);
  assign need_tg       = words_of(tg_q, tg_q.kind);
  assign need_is       = words_of(is_q, is_q.kind);
  assign reserve_words = select_input ? (head.kind == OP_READ ? 3'd5 : 3'd1) : 3'd0;
  assign squashed_words = squash ? 5'(need_rejected) + 5'(need_ft) + 5'(need_tg) + 5'(need_is) : 5'd0;
  assign squashed_reads = squash ? 3'(need_rejected == 3'd5) + 3'(need_ft == 3'd5) + 3'(need_tg == 3'd5)
                                   + 3'(need_is == 3'd5) : 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      return_words <= '0;
      return_reads <= '0;
    end else begin
      return_words <= squashed_words;
      return_reads <= squashed_reads;
    end
  end

  logic results_empty;

  lane_result u_result (
    .clk           (clk),
    .rst           (rst),
    .write         (result_write),
    .write_read    (result_read),
    .write_result  (result),
    .write_entry   (wr_entry[119:0]),
    .write_blank   (wr_q.dropped),
    .reserve_words (reserve_words),
    .reserve_read  (select_input && head.kind == OP_READ),
    .return_words  (return_words),
    .return_reads  (return_reads),
    .room_word     (room_word),
    .room_read     (room_read),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_word      (res_word),
    .empty         (results_empty)
  );

  // ------------------------------------------------------------------
  // Miss table and write-back buffer
  // ------------------------------------------------------------------

  // register the completions and the epoch where they enter the lane
  logic                  cpl_in_valid;
  sdram_cpl_t            cpl_in;
  logic [EPOCH_BITS-1:0] epoch_in;

  always_ff @(posedge clk) begin
    if (rst) cpl_in_valid <= 1'b0;
    else     cpl_in_valid <= cpl_valid;
    cpl_in   <= cpl;
    epoch_in <= epoch;
  end

  logic [EPOCH_BITS-1:0] seen_epoch;
  logic                  epoch_change;
  assign epoch_change = epoch_in != seen_epoch;

  // Choose the next fill and write-back a cycle ahead of the request register. A staged choice
  // stays sendable while it waits, because only its own send clears its pending bit. A new epoch
  // drops the staged choices, which were made under the old one.
  logic [MISS_ENTRIES-1:0] fill_send;
  logic [WB_ENTRIES-1:0]   wb_send;
  logic [3:0]              send_fill, send_slot;
  logic                    send_fill_found, send_slot_found;
  logic                    send_load, send_is_fill;

  logic         staged_fill_valid, staged_slot_valid;
  logic [3:0]   staged_fill, staged_slot;
  logic [19:0]  staged_fill_place, staged_slot_place;
  logic [127:0] staged_data;
  logic         staged_stale, staged_fill_ready, staged_slot_ready;

  // A fill leaves only while no write-back is pending, so every write-back made before its miss
  // reaches the controller ahead of it. A staged write-back is always pending, so it goes first.
  // A request is loaded only into an empty request register, which keeps req_ready off every
  // other path and allows one request per two cycles, far above the lane's share of SDRAM.
  logic wb_waiting;

  assign send_load    = !req_valid && !staged_stale && !flush_dropping
                        && (staged_slot_valid ? staged_slot_ready
                                              : staged_fill_valid && staged_fill_ready && !wb_waiting);
  assign send_is_fill = !staged_slot_valid;

  logic [MISS_ENTRIES-1:0] fill_first;
  logic [WB_ENTRIES-1:0]   slot_first;

  always_comb begin
    for (int e = 0; e < MISS_ENTRIES; e++)
      fill_send[e] = miss_busy[e] && miss_state[e] == FILL_WAITING && miss_pending[e] && !staged_stale
                     && !(staged_fill_valid && staged_fill == 4'(e));
    for (int s = 0; s < WB_ENTRIES; s++)
      wb_send[s] = wb_busy[s] && wb_loaded[s] && wb_pending[s] && !staged_stale
                   && !(staged_slot_valid && staged_slot == 4'(s));

    fill_first      = first_of(fill_send);
    slot_first      = first_of(wb_send);
    send_fill       = index_of(fill_first);
    send_slot       = index_of(slot_first);
    send_fill_found = |fill_send;
    send_slot_found = |wb_send;
  end

  // Stage a new choice when the staged one leaves or is dropped, and hold it otherwise.
  logic restage_fill, restage_slot;

  assign restage_fill = !staged_fill_valid || staged_stale || (send_load && send_is_fill);
  assign restage_slot = !staged_slot_valid || staged_stale || (send_load && !send_is_fill);

  always_ff @(posedge clk) begin
    if (rst) begin
      staged_fill_valid <= 1'b0;
      staged_slot_valid <= 1'b0;
      staged_fill_ready <= 1'b0;
      staged_slot_ready <= 1'b0;
      staged_stale      <= 1'b0;
    end else begin
      if (restage_fill) staged_fill_valid <= send_fill_found;
      if (restage_slot) staged_slot_valid <= send_slot_found;
      staged_fill_ready <= staged_fill_valid && !restage_fill;
      staged_slot_ready <= staged_slot_valid && !restage_slot;
      staged_stale      <= epoch_change;
    end
    if (restage_fill) staged_fill <= send_fill;
    if (restage_slot) staged_slot <= send_slot;
  end

  // Read the place and data of a staged choice in the cycle after it is staged, from the
  // distributed RAM copies, so the choice and the RAM read are in separate cycles. A choice is
  // sent only once its reads are in.
  always_ff @(posedge clk) begin
    staged_fill_place <= {miss_info[staged_fill].set, miss_info[staged_fill].tag};
    staged_slot_place <= wb_place_mem[staged_slot];
    staged_data       <= wb_mem[staged_slot];
  end

  // load the request
  always_ff @(posedge clk) begin
    if (rst)            req_valid <= 1'b0;
    else if (send_load) req_valid <= 1'b1;
    else if (req_ready) req_valid <= 1'b0;

    if (send_load) begin
      req.epoch <= seen_epoch;
      req.write <= !send_is_fill;
      req.lane  <= CHANNEL_LANE;
      req.id    <= send_is_fill ? staged_fill : staged_slot;
      req.index <= {CHANNEL_LANE, send_is_fill ? staged_fill_place : staged_slot_place};
      req.data  <= staged_data;
    end
  end

  // completions
  logic cpl_fill, cpl_write;
  // A fill completion left from before a forced drain finds its entry unallocated, because its
  // in-flight flag kept the entry free, so marking that entry ready changes nothing. The test of
  // an entry waiting for the completion is kept for the simulation checks only.
  logic cpl_current, cpl_expected;

  assign cpl_current  = cpl_in_valid && cpl_in.epoch == seen_epoch;
  assign cpl_expected = |(miss_busy & ~miss_wayless & ~miss_pending & state_is(miss_state, FILL_WAITING)
                          & (MISS_ENTRIES'(1) << cpl_in.id));
  assign cpl_fill     = cpl_current && !cpl_in.write && !flush_dropping;
  assign cpl_write    = cpl_current && cpl_in.write;

  // In-flight flags, cleared only at power-on, by a completion in their epoch and by a new epoch.
  // 2^15 cycles after a core reset, by which time no request sent before it can still complete,
  // the flags of free entries and slots clear too. The reset freed every entry and slot and a
  // flagged one is never allocated, so a busy one's flag belongs to a request sent after the reset.
  logic [EPOCH_BITS-1:0] flight_epoch;
  logic [14:0]           expiry_count;
  logic                  expiry_run;

  always_ff @(posedge clk) begin
    if (por) begin
      expiry_run   <= 1'b0;
      expiry_count <= '0;
    end else if (rst) begin
      expiry_run   <= 1'b1;
      expiry_count <= '0;
    end else if (expiry_run) begin
      expiry_count <= expiry_count + 1'b1;
      if (expiry_count == '1) expiry_run <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (por) begin
      flight_fill  <= '0;
      flight_slot  <= '0;
      flight_epoch <= '0;
    end else if (epoch_in != flight_epoch) begin
      flight_fill  <= '0;
      flight_slot  <= '0;
      flight_epoch <= epoch_in;
    end else begin
      if (expiry_run && expiry_count == '1) begin
        flight_fill <= flight_fill & miss_busy;
        flight_slot <= flight_slot & wb_busy;
      end
      if (cpl_in_valid && cpl_in.epoch == flight_epoch && !cpl_in.write)
        flight_fill[cpl_in.id] <= 1'b0;
      if (cpl_in_valid && cpl_in.epoch == flight_epoch && cpl_in.write)
        flight_slot[cpl_in.id] <= 1'b0;
      if (send_load && seen_epoch == flight_epoch && send_is_fill)  flight_fill[staged_fill] <= 1'b1;
      if (send_load && seen_epoch == flight_epoch && !send_is_fill) flight_slot[staged_slot] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (cpl_fill) fill_mem[cpl_in.id] <= cpl_in.data;
  end

  // victim data from RD, or a cached entry read by the drain walk
  logic carrier_load, flush_load;
  assign carrier_load = (rd_q.valid && rd_carrier && rd_victim_used) || flush_load;

  always_ff @(posedge clk) begin
    if (carrier_load) wb_mem[rd_wb_slot] <= rd_code;
  end

  // free a slot on its write completion, and take one for a valid victim
  logic [WB_ENTRIES-1:0] wb_release;
  logic                  slot_taken, flush_take;
  logic [19:0]           slot_place, flush_place;

  always_comb begin
    wb_release = cpl_write ? WB_ENTRIES'(1) << cpl_in.id : '0;
    slot_taken = ((ft_miss_way || ft_claim_takes) && ft_look.victim_used) || flush_take;
    slot_place = flush_take ? flush_place : {ft_q.set, ft_victim_tag};
  end

  always_ff @(posedge clk) begin
    if (slot_taken) wb_place_mem[free_slot] <= slot_place;
  end

  // Register whether any slot will be pending next cycle. Only the staged slot can be sent, so
  // the send enters at the last step.
  logic others_pending;

  assign others_pending = |(wb_pending & ~(WB_ENTRIES'(1) << staged_slot));

  always_ff @(posedge clk) begin
    if (rst) wb_waiting <= 1'b0;
    else     wb_waiting <= others_pending || (wb_pending[staged_slot] && !(send_load && !send_is_fill))
                           || slot_taken || (epoch_change && |(wb_busy & ~wb_release));
  end

  // entry written this cycle by FT
  logic       miss_write;
  logic [3:0] miss_write_entry;
  logic [7:0] miss_write_count;

  always_comb begin
    miss_write       = ft_miss || ft_park || ft_pass_replay;
    miss_write_entry = (ft_new && !ft_look.entry_match) ? free_entry : ft_entry;
    if (ft_miss)      miss_write_count = 8'd1;
    else if (ft_park) miss_write_count = ft_count + 8'd1;
    else              miss_write_count = ft_count - 8'd1;
  end

  always_ff @(posedge clk) begin
    if (miss_write) miss_count[miss_write_entry] <= miss_write_count;
  end

  // more than one parked after the write, found without the adder
  logic several_next;
  assign several_next = ft_park ? ft_count != 8'd0 : !ft_miss && ft_count > 8'd2;

  always_ff @(posedge clk) begin
    if (ft_miss || ft_pass_replay) miss_head[ft_new ? free_entry : ft_q.entry] <= ft_new ? park_alloc : next_after_ft;
  end

  always_ff @(posedge clk) begin
    if (ft_miss || ft_park) miss_tail[ft_look.entry_match ? ft_look.match_entry : free_entry] <= park_alloc;
  end

  always_ff @(posedge clk) begin
    if (ft_miss || ft_claim_takes)
      miss_info[ft_q.claim ? ft_q.entry : free_entry] <= '{set: ft_q.set, tag: ft_q.tag, way: ft_look.victim_way};
  end

  // Count for each entry that starts to wait the entries of its set already waiting, and count
  // down as they take ways. A claim is picked only at zero, so a way that frees on a set goes to
  // the entry that began to wait there first. The zero is kept as a flag of its own for the pick.
  logic [3:0] waiting_count;

  always_comb begin
    waiting_count = '0;
    for (int e = 0; e < MISS_ENTRIES; e++) waiting_count = waiting_count + 4'(ft_waiting[e]);
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      if (wait_started[e]) begin
        miss_ahead[e] <= waiting_count;
        miss_first[e] <= waiting_count == '0;
      end else if (ft_claim_takes && ft_waiting[e] && !ft_claimed[e]) begin
        miss_ahead[e] <= miss_ahead[e] - 1'b1;
        miss_first[e] <= miss_ahead[e] == 4'd1;
      end
    end
  end

  // Mark every entry waiting for a way as due once in 16 cycles, except the one whose failed
  // claim holds its set, which is due 10 cycles after the failure.
  logic [3:0] due_count, hold_count;
  logic [3:0] hold_entry;

  always_ff @(posedge clk) begin
    if (rst) due_count <= '0;
    else     due_count <= due_count + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst || flush_dropping) begin
      hold_valid <= 1'b0;
    end else if (ft_claim_fails && !ft_look.victim_found && ft_look.way_unreserved
                 && (!hold_valid || hold_entry == ft_q.entry)) begin
      hold_valid <= 1'b1;
      hold_count <= 4'd10;
    end else if (ft_claim && hold_valid && hold_entry == ft_q.entry) begin
      hold_valid <= 1'b0;
    end else if (hold_valid && hold_count != '0) begin
      hold_count <= hold_count - 1'b1;
    end
    if (ft_claim_fails && (!hold_valid || hold_entry == ft_q.entry)) begin
      hold_set   <= ft_q.set;
      hold_entry <= ft_q.entry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      seen_epoch   <= '0;
      miss_busy    <= '0;
      miss_state   <= '0;
      miss_pending <= '0;
      miss_wayless <= '0;
      miss_due     <= '0;
      wb_busy      <= '0;
      wb_pending   <= '0;
      wb_loaded    <= '0;
    end else begin
      // send
      if (send_load && send_is_fill)  miss_pending[staged_fill] <= 1'b0;
      if (send_load && !send_is_fill) wb_pending[staged_slot] <= 1'b0;

      // fill completion
      if (cpl_fill) miss_state[cpl_in.id] <= FILL_READY;

      // write completion, victim loaded
      wb_busy <= wb_busy & ~wb_release;
      if (carrier_load) wb_loaded[rd_wb_slot] <= 1'b1;

      // fill picked into PK, given back by a squash, installed
      for (int e = 0; e < MISS_ENTRIES; e++) begin
        if (squash && miss_state[e] == FILL_ISSUED)                   miss_state[e] <= FILL_READY;
        if (pk_load && pk_next_fill && pk_next_onehot[e])              miss_state[e] <= FILL_ISSUED;
      end
      if (ft_pass_fill) miss_state[ft_q.entry] <= FILL_INSTALLED;

      // due marks of the claims
      for (int e = 0; e < MISS_ENTRIES; e++) begin
        if (due_count == '1 && miss_wayless[e] && !(hold_valid && hold_count != '0 && hold_entry == 4'(e)))
          miss_due[e] <= 1'b1;
        if (hold_valid && hold_count == 4'd1 && hold_entry == 4'(e))                   miss_due[e] <= 1'b1;
        if (pk_valid && pk_claim && pk_onehot[e])                                      miss_due[e] <= 1'b0;

        // A claim that a reject squashes is due again at once, so that PK takes it back ahead of
        // the new operations offered again. Waiting for the next mark let rejects every 8 cycles
        // squash the claims of an entry as long as the park list stayed full.
        if (squash && ((pk_valid && pk_claim && pk_onehot[e]) || (is_q.valid && is_q.claim && is_q.entry == 4'(e))
                       || (tg_q.valid && tg_q.claim && tg_q.entry == 4'(e))
                       || (ft_q.valid && ft_q.claim && ft_q.entry == 4'(e))))
          miss_due[e] <= 1'b1;
      end

      // a claim takes its way
      if (ft_claim_takes) begin
        miss_way[ft_q.entry]     <= ft_look.victim_way;
        miss_wayless[ft_q.entry] <= 1'b0;
        miss_pending[ft_q.entry] <= 1'b1;
      end

      // While the drain is forced, every entry waiting for its fill or a way is made installed in
      // each cycle, so that its parked operations replay and are answered as dropped. A miss or
      // claim that passed FT just before the forcing is caught the cycle after. An entry without a
      // way keeps its waiting flag, so it still reserves no way, and its claims take nothing.
      for (int e = 0; e < MISS_ENTRIES; e++)
        if (flush_dropping && miss_state[e] == FILL_WAITING) miss_state[e] <= FILL_INSTALLED;

      // replay, and the count of parked operations
      if (replay_frees) miss_busy[ft_q.entry] <= 1'b0;
      // A miss clears the flag of its entry through the one-hot choice, which keeps the free
      // entry's index off the flag's enable.
      for (int e = 0; e < MISS_ENTRIES; e++) begin
        if (ft_miss && free_entries[e])                                        miss_several[e] <= 1'b0;
        if ((ft_park || ft_pass_replay) && ft_entry == 4'(e) && !ft_miss)       miss_several[e] <= several_next;
      end

      // miss, with the entry and slot chosen as one-hot
      if (ft_miss) begin
        for (int e = 0; e < MISS_ENTRIES; e++) begin
          if (free_entries[e]) begin
            miss_busy[e]    <= 1'b1;
            miss_set[e]     <= ft_q.set;
            miss_tag[e]     <= ft_q.tag;
            miss_way[e]     <= ft_look.victim_way;
            miss_state[e]   <= FILL_WAITING;
            miss_pending[e] <= ft_would_miss;
            miss_wayless[e] <= !ft_would_miss;
            miss_due[e]     <= 1'b0;
            miss_sweep[e]   <= ft_q.kind == OP_SWEEP;
          end
        end
      end

      // take a write-back slot, pending before its data is loaded
      if (slot_taken) begin
        for (int s = 0; s < WB_ENTRIES; s++) begin
          if (free_slots[s]) begin
            wb_busy[s]    <= 1'b1;
            wb_loaded[s]  <= 1'b0;
            wb_pending[s] <= 1'b1;
          end
        end
      end

      // A new epoch sends every open request again. Old and new requests need no order between
      // them, because the write-backs before any fill already give each bucket its order.
      if (epoch_change) begin
        seen_epoch <= epoch_in;
        for (int e = 0; e < MISS_ENTRIES; e++)
          if (miss_busy[e] && miss_state[e] == FILL_WAITING && !miss_wayless[e] && !(cpl_fill && cpl_in.id == 4'(e)))
            miss_pending[e] <= 1'b1;
        for (int s = 0; s < WB_ENTRIES; s++)
          if (wb_busy[s] && !wb_release[s]) wb_pending[s] <= 1'b1;
      end
    end
  end

  always_comb begin
    miss_level = '0;
    for (int e = 0; e < MISS_ENTRIES; e++) miss_level = miss_level + 5'(miss_busy[e]);
  end

  // ------------------------------------------------------------------
  // Drain before a host core reset
  // ------------------------------------------------------------------

  // The walk starts only once nothing is queued, parked or in the pipeline, so no operation can
  // change a cached entry after it has been read.
  logic flush_idle, flush_walk_done;

  assign flush_idle = !init_busy && !fifo_head_valid && !staged_valid && !squash && !is_valid
                      && !tg_q.valid && !ft_q.valid && !rd_q.valid && !ec_q.valid && !pf_q.valid
                      && !m1_q.valid && !m2_q.valid && !m3_q.valid && !ad_q.valid && !dc_q.valid
                      && !wr_q.valid && !dw_valid && !tw_valid && !pk_valid && !(|miss_busy)
                      && park_used == '0;

  lane_flush u_flush (
    .clk          (clk),
    .rst          (rst),
    .start        (flush),
    .drop         (flush_drop),
    .idle         (flush_idle),
    .dropping     (flush_dropping),
    .reading      (flush_reading),
    .tag_set      (flush_set),
    .tag_valid    (tag_read.valid),
    .tag_value    (tag_read.tag),
    .read_address (flush_address),
    .slot_free    (slot_free),
    .take         (flush_take),
    .take_place   (flush_place),
    .load         (flush_load),
    .writes_open  (|wb_busy),
    .results_open (!results_empty),
    .done         (flush_walk_done)
  );

  // The core waits for all eight lanes, so each lane reports done from a register.
  always_ff @(posedge clk) begin
    if (rst) flush_done <= 1'b0;
    else     flush_done <= flush_walk_done;
  end

  // ------------------------------------------------------------------
  // Tag initialisation after reset
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      init_busy <= 1'b1;
      init_set  <= '0;
    end else if (init_busy) begin
      init_set <= init_set + 1'b1;
      if (init_set == '1) init_busy <= 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Protocol checks in simulation
  // ------------------------------------------------------------------

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst && cpl_current && !cpl_in.write && !flight_fill[cpl_in.id])
      $error("completion of fill %0d, which is not in flight", cpl_in.id);
    if (!rst && cpl_current && !cpl_in.write && !flush_dropping && !cpl_expected && miss_busy[cpl_in.id])
      $error("fill completion %0d meets an entry that does not wait for it", cpl_in.id);
    if (!rst && cpl_write && !(wb_busy[cpl_in.id] && !wb_pending[cpl_in.id])
        && !(!wb_busy[cpl_in.id] && flight_slot[cpl_in.id]))
      $error("write completion %0d without a busy write-back slot", cpl_in.id);
    if (!rst && ((ft_miss && !entry_free) || (slot_taken && !slot_free)))
      $error("registered free entry or slot flag of FT is stale");
    if (!rst && ft_miss && |(free_entries & flight_fill))
      $error("entry allocated while its fill is in flight");
    if (!rst && slot_taken && |(free_slots & flight_slot))
      $error("write-back slot taken while its write is in flight");
    if (!rst && flush_dropping && expiry_run)
      $error("drain forced while the in-flight flags of the last core reset have not expired");
    if (!rst && rd_q.valid && !rd_carrier && same_way(rd_q, ec_q))
      $error("two operations on a bucket one stage apart");
    if (!rst && rd_q.valid && rd_q.fill && rd_older)
      $error("fill behind an operation on its bucket");
    if (!rst && squash && pop_input)
      $error("input popped while squashed");
    if (!rst && ft_pass_replay && (ft_q.park_slot != miss_head[ft_q.entry] || ft_count == 8'd0))
      $error("replay out of order on entry %0d", ft_q.entry);
  end

  // check the registered stall and lookup results against a direct comparison
  logic                    direct_write_ahead, direct_must_stall;
  logic [MISS_ENTRIES-1:0] direct_search;
  logic [WAYS-1:0]         direct_reserved, direct_pinned;
  logic [MISS_ENTRIES-1:0] direct_waiting;

  function automatic logic write_on(input stage_t op);
    return op.valid && !op.fill && op.kind == OP_WRITE
           && (op.set == is_q.set || is_q.source == SRC_FILL || is_q.source == SRC_REPLAY);
  endfunction

  function automatic logic [WAYS-1:0] pin_direct(input stage_t op);
    return (op.valid && op.set == tg_q.set) ? WAYS'(1) << op.way : '0;
  endfunction

  always_comb begin
    direct_write_ahead = (ft_live && !ft_q.fill && ft_q.kind == OP_WRITE
                          && (ft_q.set == is_q.set || is_q.source == SRC_FILL || is_q.source == SRC_REPLAY))
                         || write_on(ec_q) || write_on(pf_q) || write_on(m1_q) || write_on(m2_q)
                         || write_on(m3_q) || write_on(ad_q) || write_on(dc_q)
                         || (!rd_carrier && write_on(rd_q));
    direct_must_stall  = tg_live && is_live && (is_q.source == SRC_SWEEP || is_q.source == SRC_INPUT)
                         && tg_q.set == is_q.set && tg_q.tag == is_q.tag && !tg_q.fill && !tg_q.claim
                         && ((tg_q.source == SRC_REPLAY) ? !(|(miss_several & (MISS_ENTRIES'(1) << tg_q.entry)))
                                                         : !(|tg_search));

    direct_reserved = '0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      direct_search[e] = miss_busy[e] && miss_set[e] == tg_q.set && miss_tag[e] == tg_q.tag;
      direct_waiting[e] = miss_busy[e] && miss_wayless[e] && miss_set[e] == ft_q.set;
      if (miss_busy[e] && !miss_wayless[e] && miss_set[e] == tg_q.set) direct_reserved[miss_way[e]] = 1'b1;
    end
    direct_pinned = pin_direct(ec_q) | pin_direct(pf_q) | pin_direct(m1_q) | pin_direct(m2_q)
                    | pin_direct(m3_q) | pin_direct(ad_q) | pin_direct(dc_q);
    if (!rd_carrier) direct_pinned = direct_pinned | pin_direct(rd_q);
  end

  always_ff @(posedge clk) begin
    if (!rst && !init_busy && is_live && direct_write_ahead != stall_write)
      $error("early write stall %0d differs from direct %0d", stall_write, direct_write_ahead);
    if (!rst && !init_busy && direct_must_stall && !is_spacing)
      $error("operations on one bucket that both execute enter TG and IS together");
    if (!rst && tg_live && tg_search != direct_search)
      $error("registered miss-table search differs from direct");
    if (!rst && tg_live && direct_reserved != way_reserved)
      $error("registered reserved ways differ from direct");
    if (!rst && tg_live && direct_pinned != tg_pinned)
      $error("registered pinned ways differ from direct");
    if (!rst && tg_live && ft_live && (ft_q.set == tg_q.set) != ft_set_match)
      $error("registered set match differs from direct");
    if (!rst && ft_live && ft_waiting != direct_waiting)
      $error("registered waiting entries of FT differ from direct");
  end

  // check the forwarded tag views against the RAM with the held write, that the way of an operation
  // about to write still holds its bucket, and that each written order stays total with the invalid
  // ways ahead
  function automatic tag_set_t tag_now(input logic [SET_BITS-1:0] set);
    return (tw_valid && tw_set == set) ? tw_data : tag_mem[set];
  endfunction

  logic [WAYS-1:0][WAYS-1:0] written_order;
  assign written_order = order_of(tag_write_data.first);

  always_ff @(posedge clk) begin
    if (!rst && !init_busy && tg_live && tg_view != tag_now(tg_q.set))
      $error("forwarded tag view of TG differs from set %0d", tg_q.set);
    if (!rst && !init_busy && ft_live && ft_view != tag_now(ft_q.set))
      $error("forwarded tag view of FT differs from set %0d", ft_q.set);
    if (!rst && !init_busy && wr_q.valid && !wr_q.dropped
        && !(tag_now(wr_q.set).valid[wr_q.way] && tag_now(wr_q.set).tag[wr_q.way] == wr_q.tag))
      $error("way %0d of set %0d no longer holds the bucket of the operation in WR", wr_q.way, wr_q.set);
    if (!rst && !init_busy && tag_write) begin
      for (int a = 0; a < WAYS; a++)
        for (int b = 0; b < WAYS; b++) begin
          if (a != b && !tag_write_data.valid[a] && tag_write_data.valid[b] && !written_order[a][b])
            $error("valid way %0d ahead of invalid way %0d in set %0d", b, a, ft_q.set);
          for (int c = 0; c < WAYS; c++)
            if (a != b && b != c && a != c && written_order[a][b] && written_order[b][c]
                && !written_order[a][c])
              $error("way order of set %0d is not total", ft_q.set);
        end
    end
  end

  // check the input staging register
  always_ff @(posedge clk) begin
    if (!rst && select_input && !staged_valid && !fifo_take)
      $error("input issued with nothing staged and no FIFO head taken");
  end

  // Check that a claim takes a way only for the entry that began to wait first on its set, from
  // the cycle in which each entry started to wait.
  longint unsigned check_cycle;
  longint unsigned wait_start [MISS_ENTRIES];

  always_ff @(posedge clk) begin
    if (rst) check_cycle <= 0;
    else     check_cycle <= check_cycle + 1;
    for (int e = 0; e < MISS_ENTRIES; e++)
      if (ft_miss && !ft_would_miss && free_entries[e]) wait_start[e] <= check_cycle;
    if (!rst && ft_claim_takes)
      for (int e = 0; e < MISS_ENTRIES; e++)
        if (4'(e) != ft_q.entry && miss_busy[e] && miss_wayless[e] && miss_set[e] == ft_q.set
            && wait_start[e] < wait_start[ft_q.entry])
          $error("claim of entry %0d takes a way on set %0d ahead of entry %0d, which waited first",
                 ft_q.entry, ft_q.set, e);
  end

  // Check that the first waiting entry of a set takes a way within CLAIM_LIMIT cycles of a way of
  // its set coming free of entries. The count runs only while a write-back slot is free, no other
  // set is held and nothing is rejected, which are the conditions of the bound.
  localparam int CLAIM_LIMIT = 100;
  int unsigned way_open_cycles [MISS_ENTRIES];
  logic [3:0]  ways_held [MISS_ENTRIES];

  always_comb begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      ways_held[e] = '0;
      for (int f = 0; f < MISS_ENTRIES; f++)
        if (miss_busy[f] && !miss_wayless[f] && miss_set[f] == miss_set[e]) ways_held[e][miss_way[f]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      if (rst || !miss_busy[e] || !miss_wayless[e] || !miss_first[e] || ways_held[e] == '1 || !slot_free
          || flush_dropping || squash || (hold_valid && hold_set != miss_set[e])) begin
        way_open_cycles[e] <= 0;
      end else begin
        way_open_cycles[e] <= way_open_cycles[e] + 1;
        if (way_open_cycles[e] == CLAIM_LIMIT)
          $error("entry %0d waits for a way %0d cycles after one of set %0d came free", e, CLAIM_LIMIT,
                 miss_set[e]);
      end
    end
  end

  // Check that at most REPLAY_CLAIMS claims pass FT between two replays while an installed entry
  // has parked operations. The turn is seen only a cycle after a claim passes FT, so the claims
  // picked up to then can pass as well.
  localparam int REPLAY_CLAIMS = 3;
  int unsigned claims_since_replay;
  logic        replays_open;

  assign replays_open = |(miss_busy & state_is(miss_state, FILL_INSTALLED));

  always_ff @(posedge clk) begin
    if (rst || !replays_open || ft_is_replay) begin
      claims_since_replay <= 0;
    end else if (ft_live && ft_q.claim) begin
      claims_since_replay <= claims_since_replay + 1;
      if (claims_since_replay == REPLAY_CLAIMS)
        $error("claim %0d passes FT since the last replay while an installed entry has parked operations",
               REPLAY_CLAIMS + 1);
    end
  end

  // Check each waiting entry's count against the entries of its set that began to wait before it.
  // A forced drain frees waiting entries without a claim and leaves the counts, which no claim uses.
  logic [3:0] direct_ahead [MISS_ENTRIES];

  always_comb begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      direct_ahead[e] = '0;
      for (int f = 0; f < MISS_ENTRIES; f++)
        if (f != e && miss_busy[f] && miss_wayless[f] && miss_set[f] == miss_set[e]
            && wait_start[f] < wait_start[e])
          direct_ahead[e] = direct_ahead[e] + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < MISS_ENTRIES; e++)
      if (!rst && !flush_dropping && miss_busy[e] && miss_wayless[e]
          && (miss_ahead[e] != direct_ahead[e] || miss_first[e] != (direct_ahead[e] == '0)))
        $error("entry %0d counts %0d entries waiting ahead of it, %0d expected", e, miss_ahead[e],
               direct_ahead[e]);
  end

  // check the early and late-chosen forms of the issue and FT signals against the direct logic
  always_ff @(posedge clk) begin
    if (!rst && select_pk && !pk_fill && !pk_claim && is_live && |(is_replays & pk_onehot))
      $error("replay of entry %0d taken from PK while IS holds one of its entry", pk_entry);
    if (!rst && ft_live && ft_count_entry != (ft_new ? ft_look.match_entry : ft_q.entry))
      $error("registered FT entry %0d differs from direct", ft_count_entry);
    for (int e = 0; e < MISS_ENTRIES; e++)
      if (!rst && !squash && miss_busy[e]
          && 32'(pk_replay[e]) + 32'(is_replays[e]) + 32'(tg_replays[e]) + 32'(ft_replays[e]) > 32'(miss_count[e]))
        $error("replays of entry %0d in PK to FT exceed its parked operations", e);
    if (!rst && miss_write && several_next != (miss_write_count > 8'd1))
      $error("several flag differs from the new count %0d", miss_write_count);
  end

  // check the place and data read after staging against the RAM when the request is loaded
  always_ff @(posedge clk) begin
    if (!rst && send_load && !send_is_fill
        && (staged_data != wb_mem[staged_slot] || staged_slot_place != wb_place_mem[staged_slot]))
      $error("staged write-back %0d sent with stale data or place", staged_slot);
    if (!rst && send_load && send_is_fill
        && staged_fill_place != {miss_info[staged_fill].set, miss_info[staged_fill].tag})
      $error("staged fill %0d sent with a stale place", staged_fill);
  end

  // check the merged code word of RD against the entry as it stands once every older write is
  // in: the RAM now, with the write still held in DW, or the fill data
  logic [127:0] direct_code;
  logic [3:0]   direct_entry;

  always_ff @(posedge clk) direct_entry <= ft_q.entry;

  always_comb begin
    if (rd_q.fill)                                                 direct_code = fill_mem[direct_entry];
    else if (dw_valid && dw_address == {rd_q.set, rd_q.way})       direct_code = dw_code;
    else                                                           direct_code = data_mem[{rd_q.set, rd_q.way}];
  end

  always_ff @(posedge clk) begin
    if (!rst && rd_q.valid && !rd_q.dropped && rd_code != direct_code)
      $error("merged code word of RD differs from the direct choice at set %0d way %0d", rd_q.set, rd_q.way);
  end

  // check the token history, written at DC, against the older operation's output in WR
  always_ff @(posedge clk) begin
    if (!rst && m3_q.valid && m3_older && m3_older_age == 3'd1
        && token_mem[m3_older_id] != {out_peak, out_committed})
      $error("token history of the older operation in WR differs from its output");
  end

  // Check the fields read by slot against the operations in arrival order, the sweep port and
  // the parked copy, each taken directly.
  fields_t arrived [$];

  always_ff @(posedge clk) begin
    if (rst) begin
      arrived.delete();
    end else begin
      if (in_valid) arrived.push_back(fields_of(in_op));
      if (pop_input) begin
        if (arrived.size() == 0 || ft_fields != arrived[0])
          $error("fields of the input operation popped at FT differ from its arrival");
        if (arrived.size() != 0) arrived.pop_front();
      end
    end
    if (!rst && sweep_passes && (!sweep_valid || sweep_ready))
      $error("sweep offer taken twice");
    if (!rst && sweep_passes && ft_fields != fields_of(sweep_op))
      $error("fields of the sweep operation at FT differ from the sweep port");
    if (!rst && ft_pass_replay && park_read != park_mem[ft_q.park_slot])
      $error("parked fields of slot %0d differ from the RAM", ft_q.park_slot);
  end

  // check the forwarded park links against the RAM
  // Only a replay uses the link, and the forwarding registers are not reset, so the check starts
  // with the first replay after a reset.
  always_ff @(posedge clk) begin
    if (!rst && tg_from_replay && tg_live && next_after_tg != park_next[tg_q.park_slot])
      $error("forwarded link of TG differs from slot %0d", tg_q.park_slot);
    if (!rst && ft_is_replay && next_after_ft != park_next[ft_q.park_slot])
      $error("forwarded link of FT differs from slot %0d", ft_q.park_slot);
    if (!rst && ft_live && !ft_q.fill && ft_q.source == SRC_REPLAY
        && {ft_q.from_sweep, ft_q.kind} != {park_read.from_sweep, park_read.kind})
      $error("parked kind of slot %0d differs from its block RAM copy", ft_q.park_slot);
  end

  // The buffer never holds two copies of one bucket, because a bucket's earlier copy completes
  // before the fill of its next miss. No logic enforces this, so it is checked at allocation.
  always_ff @(posedge clk) begin
    if (!rst && send_load && send_is_fill && |wb_pending)
      $error("fill %0d sent while a write-back is pending", staged_fill);
    if (!rst && wb_waiting != |wb_pending)
      $error("pending write-back summary %0d differs from the slots", wb_waiting);
    if (!rst && staged_slot_valid && !staged_stale && !wb_pending[staged_slot])
      $error("staged write-back slot %0d is not pending", staged_slot);
    if (!rst && slot_taken) begin
      for (int s = 0; s < WB_ENTRIES; s++)
        if (wb_busy[s] && wb_place_mem[s] == slot_place)
          $error("second write-back copy of set %0d tag %0h, first in slot %0d", slot_place[19:12],
                 slot_place[11:0], s);
    end
  end
`endif

endmodule
