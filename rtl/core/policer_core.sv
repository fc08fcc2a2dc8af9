// Meter core

module policer_core
  import policer_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic [LANES-1:0]        lane_rst,
  input  logic                    por,

  // receive FIFO
  input  logic [1:0]              rd_valid,
  input  rx_fifo_word_t           rd_word [2],
  output logic [1:0]              rd_pop,

  // results to the result link, up to two words per cycle
  output logic [1:0]              res_valid,
  input  logic                    res_ready,
  output result_word_t            res_word [2],

  // SDRAM requests, lanes 0 to 3 on channel A and 4 to 7 on channel B
  output logic [LANES-1:0]        req_valid,
  input  logic [LANES-1:0]        req_ready,
  output sdram_req_t              req [LANES],
  input  logic [LANES-1:0]        cpl_valid,
  input  sdram_cpl_t              cpl_a,
  input  sdram_cpl_t              cpl_b,
  input  logic [EPOCH_BITS-1:0]   epoch_a,
  input  logic [EPOCH_BITS-1:0]   epoch_b,

  // host profile writes
  input  logic                    prof_wr_en,
  input  logic [PROFILE_BITS-1:0] prof_wr_addr,
  input  profile_t                prof_wr_data,

  // host control and state
  input  logic                    core_reset_request,
  input  logic                    init_start,
  input  logic                    mark_valid,
  input  logic [22:0]             init_committed,
  input  logic [22:0]             init_peak,
  input  logic [PROFILE_BITS-1:0] init_profile,
  input  logic [22:0]             init_first,
  input  logic [23:0]             init_count,
  output logic [63:0]             cycle_count,
  output logic                    table_valid,
  output logic                    init_busy,
  output logic                    core_reset_busy,
  output logic                    core_reset_forced,
  output logic                    core_reset_hold,
  output logic                    ecc_uncorrectable,
  output logic [22:0]             sweep_index,
  output logic [31:0]             sweep_passes,

  // lane events for the statistics
  output logic [4:0]              stat_pulses [LANES],
  output logic [7:0]              park_level [LANES],
  output logic [4:0]              miss_level [LANES]
);

  // core cycle counter
  // Clear the counter only at power-on, so that elapsed times stay right across a core reset.
  logic        core_por;
  logic [31:0] now;

  reset_sync u_por_sync (.clk(clk), .rst_in(por), .rst_out(core_por));

  always_ff @(posedge clk) begin
    if (core_por) cycle_count <= '0;
    else          cycle_count <= cycle_count + 1'b1;
  end

  assign now = cycle_count[31:0];

  // intake
  // Words wait in the receive FIFO while intake is closed, so the credits hold the DPU back.
  logic          intake_open;
  logic          answering;
  logic [1:0]    dispatch_valid, dispatch_pop, answer_pop;

  always_ff @(posedge clk) begin
    if (rst) intake_open <= 1'b0;
    else     intake_open <= !init_busy && !core_reset_busy;
  end

  assign dispatch_valid = intake_open && table_valid && !answering ? rd_valid : 2'b00;
  assign rd_pop         = answering ? answer_pop : dispatch_pop;

  // answer every operation while the table is invalid
  // The unit takes no word once the table is valid, and the dispatcher gets the receive FIFO back
  // only once the last answer has left, so no word taken under an invalid table reaches a lane.
  localparam logic [31:0] ANSWER_DESCRIPTOR = {KIND_RESULT, ST_TABLE, RED, 24'd0};
  localparam logic [31:0] ANSWER_COMMAND    = {KIND_WRITE_DONE, ST_TABLE, RED, 24'd0};
  localparam logic [31:0] ANSWER_READ       = {KIND_READ_DATA, ST_TABLE, GREEN, 24'd0};

  logic          answer_valid;
  logic          answer_ready;
  result_word_t  answer_word;
  logic [2:0]    answer_zeros;
  logic          answer_take;
  rx_fifo_word_t answer_first;
  logic          answer_pair;
  logic [31:0]   answer_tag;

  // descriptors and commands carry their tag in the same bits
  assign answer_first = rd_word[0];
  assign answer_pair  = rd_word[1].cmd_second;
  assign answer_tag   = 32'(answer_first.word[62:39]);

  always_ff @(posedge clk) begin
    if (rst)                                  answering <= 1'b0;
    else if (!answer_valid && !(|answer_pop)) answering <= !table_valid;
  end

  always_comb begin
    answer_take = 1'b0;
    answer_pop  = 2'b00;
    if (answering && intake_open && !table_valid && rd_valid[0] && !answer_valid) begin
      if (answer_first.cmd_second) begin
        answer_pop = 2'b01;
      end else if (!answer_first.cmd_first) begin
        answer_pop  = 2'b01;
        answer_take = 1'b1;
      end else if (rd_valid[1]) begin
        answer_pop  = answer_pair ? 2'b11 : 2'b01;
        answer_take = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      answer_valid <= 1'b0;
      answer_zeros <= '0;
    end else if (answer_take) begin
      answer_valid <= 1'b1;
      if (!answer_first.cmd_first) begin
        answer_word  <= '{last: 1'b1, data: ANSWER_DESCRIPTOR | answer_tag};
        answer_zeros <= '0;
      end else if (answer_pair && answer_first.word[38:37] == CMD_READ) begin
        answer_word  <= '{last: 1'b0, data: ANSWER_READ | answer_tag};
        answer_zeros <= 3'd4;
      end else begin
        answer_word  <= '{last: 1'b1, data: ANSWER_COMMAND | answer_tag};
        answer_zeros <= '0;
      end
    end else if (answer_valid && answer_ready) begin
      answer_valid <= answer_zeros != '0;
      answer_word  <= '{last: answer_zeros == 3'd1, data: '0};
      if (answer_zeros != '0) answer_zeros <= answer_zeros - 1'b1;
    end
  end

  // dispatch
  logic [LANES-1:0] lane_valid;
  logic [LANES-1:0] lane_space;
  lane_op_t         lane_op [LANES];
  logic             err_valid;
  logic             err_ready;
  result_word_t     err_word;
  logic             dispatcher_empty;

  dispatch u_dispatch (
    .clk        (clk),
    .rst        (rst),
    .rd_valid   (dispatch_valid),
    .rd_word    (rd_word),
    .rd_pop     (dispatch_pop),
    .lane_valid (lane_valid),
    .lane_space (lane_space),
    .lane_op    (lane_op),
    .err_valid  (err_valid),
    .err_ready  (err_ready),
    .err_word   (err_word),
    .empty      (dispatcher_empty)
  );

  // sweep
  logic [LANES-1:0] sweep_valid, sweep_offer;
  logic [LANES-1:0] sweep_ready;
  lane_op_t         sweep_op [LANES];
  logic             table_invalidate;

  // The host reads the end of an initialisation from init_busy.
  /* verilator lint_off UNUSEDSIGNAL */
  logic             init_done;
  /* verilator lint_on UNUSEDSIGNAL */

  sweep_engine u_sweep (
    .clk              (clk),
    .rst              (rst),
    .por              (por),
    .pause            (core_reset_busy),
    .init_start       (init_start),
    .init_committed   (init_committed),
    .init_peak        (init_peak),
    .init_profile     (init_profile),
    .init_first       (init_first),
    .init_count       (init_count),
    .mark_valid       (mark_valid),
    .table_invalidate (table_invalidate),
    .init_busy        (init_busy),
    .init_done        (init_done),
    .table_valid      (table_valid),
    .sweep_index      (sweep_index),
    .sweep_passes     (sweep_passes),
    .sweep_valid      (sweep_valid),
    .sweep_offer      (sweep_offer),
    .sweep_ready      (sweep_ready),
    .sweep_op         (sweep_op)
  );

  // profiles
  logic [PROFILE_BITS-1:0] prof_addr [LANES];
  profile_t                prof_data [LANES];
  logic [LANES-1:0]        prof_hold;

  // The hold keeps IS in every lane for one cycle, and the gap it leaves passes TG, FT, RD and EC
  // before it reaches PF, where the lane reads the profile. The table writes in that cycle.
  localparam int LANE_IS_TO_PF = 5;

  // A profile commit just before a core reset still reaches the RAM, because the table survives it.
  profile_table #(.HOLD_LEAD(LANE_IS_TO_PF)) u_profiles (
    .clk     (clk),
    .rst     (core_por),
    .wr_en   (prof_wr_en),
    .wr_addr (prof_wr_addr),
    .wr_data (prof_wr_data),
    .rd_addr (prof_addr),
    .rd_data (prof_data),
    .hold    (prof_hold)
  );

  // lanes
  logic [LANES+1:0] merge_valid;
  logic [LANES+1:0] merge_ready;
  result_word_t     merge_word [LANES+2];

  logic [LANES-1:0] flush_done;
  logic             lanes_done;
  logic             lanes_flush, lanes_drop;
  logic             flush_next, drop_next;
  logic [LANES-1:0] lane_flush, lane_drop;

  // Each lane takes the drain's flags from flip-flops of its own, which synthesis must not merge,
  // because one flag register would reach across the die into every lane.
  for (genvar i = 0; i < LANES; i++) begin : g_flag
    (* keep *)
    always_ff @(posedge clk) lane_flush[i] <= flush_next;
    (* keep *)
    always_ff @(posedge clk) lane_drop[i] <= drop_next;
  end

  // The testbench reads the trace ports through the hierarchy, so these outputs end here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0] trace_valid;
  lane_op_t         trace_op [LANES];
  logic [1:0]       trace_fate [LANES];
  /* verilator lint_on UNUSEDSIGNAL */

  // A lane takes the sweep offer before the core reset masks it, because its own copy of the reset
  // releases on the same edge and a lane in reset takes nothing.
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    meter_lane #(.CHANNEL_LANE(2'(i % (LANES / 2)))) u_lane (
      .clk            (clk),
      .rst            (lane_rst[i]),
      .por            (core_por),
      .now            (now),
      .in_valid       (lane_valid[i]),
      .in_space       (lane_space[i]),
      .in_op          (lane_op[i]),
      .sweep_valid    (sweep_offer[i]),
      .sweep_ready    (sweep_ready[i]),
      .sweep_op       (sweep_op[i]),
      .prof_addr      (prof_addr[i]),
      .prof_data      (prof_data[i]),
      .prof_hold      (prof_hold[i]),
      .req_valid      (req_valid[i]),
      .req_ready      (req_ready[i]),
      .req            (req[i]),
      .cpl_valid      (cpl_valid[i]),
      .cpl            (i < LANES / 2 ? cpl_a : cpl_b),
      .epoch          (i < LANES / 2 ? epoch_a : epoch_b),
      .res_valid      (merge_valid[i]),
      .res_ready      (merge_ready[i]),
      .res_word       (merge_word[i]),
      .trace_valid    (trace_valid[i]),
      .trace_op       (trace_op[i]),
      .trace_fate     (trace_fate[i]),
      .stat_hit       (stat_pulses[i][0]),
      .stat_miss      (stat_pulses[i][1]),
      .stat_park      (stat_pulses[i][2]),
      .stat_ecc_fixed (stat_pulses[i][3]),
      .stat_ecc_bad   (stat_pulses[i][4]),
      .park_level     (park_level[i]),
      .miss_level     (miss_level[i]),
      .flush          (lane_flush[i]),
      .flush_drop     (lane_drop[i]),
      .flush_done     (flush_done[i])
    );
  end

  always_comb begin
    ecc_uncorrectable = 1'b0;
    for (int k = 0; k < LANES; k++) ecc_uncorrectable |= stat_pulses[k][4];
  end

  // results, then the dispatcher's error answers and the invalid-table answers
  assign merge_valid[LANES]   = err_valid;
  assign merge_word[LANES]    = err_word;
  assign err_ready            = merge_ready[LANES];
  assign merge_valid[LANES+1] = answer_valid;
  assign merge_word[LANES+1]  = answer_word;
  assign answer_ready         = merge_ready[LANES+1];

  result_merge #(.SOURCES(LANES + 2)) u_merge (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (merge_valid),
    .in_ready  (merge_ready),
    .in_word   (merge_word),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_word  (res_word)
  );

  // count the words inside the merge, so the core reset waits until the last one has left
  logic [3:0] words_in, words_out;
  logic [5:0] merge_words;

  always_comb begin
    words_in = '0;
    for (int k = 0; k < LANES + 2; k++) words_in += 4'(merge_valid[k] && merge_ready[k]);
    words_out = res_ready ? 4'(res_valid[0]) + 4'(res_valid[1]) : '0;
  end

  always_ff @(posedge clk) begin
    if (rst) merge_words <= '0;
    else     merge_words <= merge_words + 6'(words_in) - 6'(words_out);
  end

  // host core reset
  // The drain runs on the power-on reset alone, because the core reset that it asks for would
  // clear it.
  localparam int RESET_CYCLES = 16;
  localparam int SYNC_STAGES  = 3;
  localparam int HOLD_CYCLES  = RESET_CYCLES - SYNC_STAGES;
  localparam int FORCE_CYCLES = CORE_HZ / 1000;

  typedef enum logic [2:0] {
    DRAIN_IDLE,
    DRAIN_SETTLE,
    DRAIN_FLUSH,
    DRAIN_RESET,
    DRAIN_RELEASE
  } drain_e;

  drain_e           drain_state;
  logic [3:0]       hold_count;
  logic [16:0]      drain_cycles;
  logic             dispatch_empty, drained, timed_out;

  // Intake closes a cycle after the request, so the dispatcher's own empty flag is taken only once
  // no pop can follow it.
  assign dispatch_empty = dispatcher_empty && !intake_open;
  assign drained        = lanes_done && merge_words == '0 && !answer_valid && !err_valid;

  // The lanes' done flags sit beside their lanes, so they are gathered into a register here
  // before the drain control uses them. The register stays clear until the drain reaches FLUSH,
  // because a dropping lane reports done whenever it is idle, and the operation that the
  // dispatcher handed over last reaches the flags only a cycle after the dispatcher is empty.
  always_ff @(posedge clk) begin
    if (rst || drain_state != DRAIN_FLUSH) lanes_done <= 1'b0;
    else                                   lanes_done <= &flush_done;
  end

  // Force the drain when it has not finished 1 ms after the request. The lanes then answer what
  // they hold as dropped and give up the cached entries, so the table is marked invalid at the
  // reset.
  always_ff @(posedge clk) begin
    if (drain_state == DRAIN_IDLE) drain_cycles <= '0;
    else if (drain_cycles != '1)   drain_cycles <= drain_cycles + 1'b1;
  end

  assign timed_out = drain_cycles == 17'(FORCE_CYCLES - 1) && !lanes_drop
                     && (drain_state == DRAIN_SETTLE || (drain_state == DRAIN_FLUSH && !drained));

  // next drain flags, shared by the core's copy and the lanes' copies
  always_comb begin
    flush_next = lanes_flush;
    drop_next  = lanes_drop;
    if (core_por) begin
      flush_next = 1'b0;
      drop_next  = 1'b0;
    end else begin
      if (timed_out) begin
        flush_next = 1'b1;
        drop_next  = 1'b1;
      end
      if (drain_state == DRAIN_SETTLE && dispatch_empty && !(|sweep_valid)) flush_next = 1'b1;
      if (drain_state == DRAIN_RESET && hold_count == '0) begin
        flush_next = 1'b0;
        drop_next  = 1'b0;
      end
    end
  end

  // The core's own copies are kept as well, or synthesis would merge them into a lane's.
  (* keep *)
  always_ff @(posedge clk) lanes_flush <= flush_next;
  (* keep *)
  always_ff @(posedge clk) lanes_drop <= drop_next;

  always_ff @(posedge clk) begin
    if (core_por) begin
      drain_state       <= DRAIN_IDLE;
      core_reset_hold   <= 1'b0;
      core_reset_forced <= 1'b0;
      hold_count        <= '0;
    end else begin
      if (timed_out) core_reset_forced <= 1'b1;

      case (drain_state)
        DRAIN_IDLE: begin
          if (core_reset_request) begin
            drain_state       <= DRAIN_SETTLE;
            core_reset_forced <= 1'b0;
          end
        end
        DRAIN_SETTLE: begin
          if (dispatch_empty && !(|sweep_valid)) drain_state <= DRAIN_FLUSH;
        end
        DRAIN_FLUSH: begin
          if (drained) begin
            drain_state     <= DRAIN_RESET;
            core_reset_hold <= 1'b1;
            hold_count      <= 4'(HOLD_CYCLES - 1);
          end
        end
        DRAIN_RESET: begin
          hold_count <= hold_count - 1'b1;
          if (hold_count == '0) begin
            drain_state     <= DRAIN_RELEASE;
            core_reset_hold <= 1'b0;
          end
        end
        default: begin
          if (!rst) drain_state <= DRAIN_IDLE;
        end
      endcase
    end
  end

  assign core_reset_busy  = drain_state != DRAIN_IDLE;
  assign table_invalidate = drain_state == DRAIN_RESET && lanes_drop;

`ifndef SYNTHESIS
  // check the drain's view of the dispatcher and the merge, and the length of the reset
  int reset_length;

  always_ff @(posedge clk) begin
    if (!rst && drain_state == DRAIN_SETTLE && dispatch_empty && u_dispatch.pairs_held != '0)
      $error("drain found the dispatcher empty with %0d pairs held", u_dispatch.pairs_held);
    if (!rst && merge_words == '0 && |res_valid)
      $error("merge word count is zero with a word at the output");
    if (drain_state == DRAIN_RESET || drain_state == DRAIN_RELEASE) begin
      if (rst) reset_length <= reset_length + 1;
      else if (reset_length != RESET_CYCLES) $error("host core reset lasted %0d cycles", reset_length);
    end else begin
      reset_length <= 0;
    end
  end

  // check that every profile RAM write meets the hold's gap at PF in both lanes of its copy
  for (genvar i = 0; i < LANES; i++) begin : g_profile_gap
    always_ff @(posedge clk) begin
      if (u_profiles.g_copy[i / 2].write_now && g_lane[i].u_lane.pf_q.valid)
        $error("profile %0d written while lane %0d reads in PF", u_profiles.write_addr, i);
    end
  end
`endif

endmodule
