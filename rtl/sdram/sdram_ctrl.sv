// SDRAM controller

module sdram_ctrl
  import policer_pkg::*;
#(
  // device timing, sdram_clk cycles
  parameter int T_RCD            = 3,
  parameter int T_RP             = 3,
  parameter int T_RAS            = 6,
  parameter int T_RC             = 8,
  parameter int T_WR             = 2,
  parameter int T_RRD            = 2,
  parameter int T_MRD            = 2,
  parameter int T_RFC            = 9,
  parameter int CAS_LATENCY      = 3,
  parameter int BURST            = 4,
  parameter int REFRESH_INTERVAL = 937,
  parameter int INIT_WAIT        = 25_000,
  parameter int INIT_REFRESHES   = 8,

  // Cycles from the edge that launches READ from the output register to the edge on which the
  // input register takes the first beat. CAS latency 3 plus one cycle for the pad and board
  // round trip, valid for a 157.5 degree lag of sdram_clk_shifted (SDRAM Interface Timing,
  // section Read capture).
  parameter int READ_CAPTURE     = 4,

  parameter int BATCH_LIMIT      = 8,
  parameter int CPL_DEPTH_LOG2   = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        por,
  input  logic [EPOCH_BITS-1:0] epoch,
  output logic        init_done,

  input  logic        req_empty,
  input  sdram_req_t  req_head,
  output logic        req_pop,

  output logic        cpl_push,
  output sdram_cpl_t  cpl_data,
  input  logic [CPL_DEPTH_LOG2:0] cpl_level,

  output logic        io_cke,
  output logic        io_cs_n,
  output logic        io_ras_n,
  output logic        io_cas_n,
  output logic        io_we_n,
  output logic [1:0]  io_ba,
  output logic [12:0] io_a,
  output logic [3:0]  io_dqm,
  output logic [31:0] io_dq_out,
  output logic        io_dq_oe,
  input  logic [31:0] io_dq_in
);

  localparam int BANKS      = 4;
  localparam int QUEUE_LOG2 = 4;
  localparam int QUEUE      = 1 << QUEUE_LOG2;

  // command spacing, cycles
  localparam int ACT_TO_RW      = (T_RCD > T_RAS - BURST) ? T_RCD : T_RAS - BURST;
  localparam int READ_TO_ACT    = BURST + T_RP;
  localparam int WRITE_TO_ACT   = BURST - 1 + T_WR + T_RP;
  localparam int READ_TO_READ   = BURST;
  localparam int READ_TO_WRITE  = CAS_LATENCY + BURST + 1;
  localparam int WRITE_TO_WRITE = BURST;
  localparam int WRITE_TO_READ  = BURST;
  localparam int SETTLE         = 16;

  // completion pipeline: cmd_q, the io_* registers, then the I/O cell
  localparam int PIN_DELAY   = 2;
  localparam int READ_FIRST  = PIN_DELAY + READ_CAPTURE;
  localparam int READ_DONE   = READ_FIRST + BURST;
  localparam int WRITE_DONE  = PIN_DELAY + BURST;
  localparam int PIPE        = READ_DONE + 1;
  localparam int CPL_RESERVE = BANKS + PIPE / BURST + 4;

  localparam logic [12:0] MODE_WORD = {3'b000, 1'b0, 2'b00, 3'(CAS_LATENCY), 1'b0, 3'($clog2(BURST))};

  // A read completion and a write completion leave the pipe on the same edge only if the read
  // was issued READ_CAPTURE cycles before the write, which the bus spacing forbids.
  if (READ_CAPTURE >= READ_TO_WRITE || READ_CAPTURE < 1) begin : g_bad_capture
    $error("READ_CAPTURE out of range for the completion pipe");
  end
  if (BURST != 4) begin : g_bad_burst
    $error("the column and beat layout assume a burst of four");
  end

  // The bank pick is registered one cycle ahead of its ACTIVE, and READ or WRITE readiness is
  // worked out one cycle ahead. Both are exact only if no two such commands can be adjacent.
  if (T_RRD < 2 || ACT_TO_RW < 2) begin : g_bad_spacing
    $error("the early bank pick needs tRRD and the ACTIVE to READ spacing of two or more");
  end

  typedef enum logic [3:0] {
    SD_DESELECT  = 4'b1111,
    SD_NOP       = 4'b0111,
    SD_ACTIVE    = 4'b0011,
    SD_READ      = 4'b0101,
    SD_WRITE     = 4'b0100,
    SD_PRECHARGE = 4'b0010,
    SD_REFRESH   = 4'b0001,
    SD_MODE      = 4'b0000
  } command_e;

  typedef enum logic [2:0] {
    ST_START,
    ST_SETTLE,
    ST_WAIT,
    ST_PRECHARGE,
    ST_REFRESH,
    ST_MODE,
    ST_RUN
  } state_e;

  typedef struct packed {
    logic        write;
    logic [1:0]  lane;
    logic [3:0]  id;
    logic [12:0] row;
    logic [6:0]  column;
  } queue_entry_t;

  typedef struct packed {
    logic       valid;
    logic       write;
    logic [1:0] lane;
    logic [3:0] id;
  } tracker_t;

  state_e state;
  logic   warm;
  logic   running;

  assign running   = state == ST_RUN;
  assign init_done = running;

  // ---------------------------------------------------------------------------------------
  // take requests

  sdram_req_t       in_req;
  logic             in_valid;
  logic             in_stale;
  logic [BANKS-1:0] in_select;
  logic             in_accept;
  logic             in_push;
  logic [1:0]       in_bank;
  logic [BANKS-1:0] bank_room;
  logic [BANKS-1:0] push_bank;

  // Take a new request only into an empty register. That halves the intake rate to one
  // request every two cycles, still twice the bus rate, and keeps the pop off the bank logic.
  // Stale requests are taken and dropped during initialisation too, so that a run of resets
  // cannot bring the epoch round to a request still waiting in the FIFO. The first cycle after
  // reset is skipped because the epoch steps in that cycle.
  // The intake is opened by a register of its own, so the state decode stays off the push.
  logic intake_open;

  assign req_pop   = state != ST_START && !req_empty && !in_valid;
  assign in_bank   = in_req.index[1:0];
  assign push_bank = {BANKS{in_valid && !in_stale && intake_open}} & in_select & bank_room;
  assign in_push   = |push_bank;
  assign in_accept = in_valid && (in_stale || (intake_open && |(in_select & bank_room)));

  always_ff @(posedge clk or posedge rst) begin
    if (rst)            in_valid <= 1'b0;
    else if (req_pop)   in_valid <= 1'b1;
    else if (in_accept) in_valid <= 1'b0;
  end

  // Decode the bank and check the epoch while the register is empty. The FIFO head is loaded
  // whether or not it is popped, so the empty flag reaches only in_valid.
  always_ff @(posedge clk) begin
    if (!in_valid) begin
      in_req    <= req_head;
      in_stale  <= req_head.epoch != epoch;
      in_select <= BANKS'(1) << req_head.index[1:0];
    end
  end

  // ---------------------------------------------------------------------------------------
  // queue requests per bank

  queue_entry_t in_entry;

  always_comb begin
    in_entry.write  = in_req.write;
    in_entry.lane   = in_req.lane;
    in_entry.id     = in_req.id;
    in_entry.row    = in_req.index[21:9];
    in_entry.column = in_req.index[8:2];
  end

  logic [QUEUE_LOG2-1:0] wr_ptr     [BANKS];
  logic [QUEUE_LOG2-1:0] rd_ptr     [BANKS];
  logic [QUEUE_LOG2:0]   stored     [BANKS];
  logic [QUEUE_LOG2:0]   occupancy  [BANKS];

  logic                  head_valid [BANKS];
  queue_entry_t          head       [BANKS];
  logic [QUEUE_LOG2-1:0] head_slot  [BANKS];
  logic [BANKS-1:0]      head_write;

  logic                  open_valid [BANKS];
  queue_entry_t          open_entry [BANKS];
  logic [QUEUE_LOG2-1:0] open_slot  [BANKS];

  logic [BANKS-1:0] take_bank;
  logic [BANKS-1:0] done_bank;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    queue_entry_t queue_mem [QUEUE];
    queue_entry_t head_entry;
    logic         load;

    assign bank_room[b]  = !occupancy[b][QUEUE_LOG2];
    assign load          = stored[b] != 0 && !head_valid[b];
    assign head_entry    = head[b];
    assign head_write[b] = head_entry.write;

    always_ff @(posedge clk) begin
      if (push_bank[b]) queue_mem[wr_ptr[b]] <= in_entry;
      if (load) begin
        head[b]      <= queue_mem[rd_ptr[b]];
        head_slot[b] <= rd_ptr[b];
      end
      if (take_bank[b]) open_slot[b] <= head_slot[b];
    end

    // Occupancy counts a request from its push until its READ or WRITE is issued, so the
    // slot of its write data is never reused while it can still be read.
    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        wr_ptr[b]     <= '0;
        rd_ptr[b]     <= '0;
        stored[b]     <= '0;
        occupancy[b]  <= '0;
        head_valid[b] <= 1'b0;
        open_valid[b] <= 1'b0;
        open_entry[b] <= '0;
      end else begin
        if (push_bank[b]) wr_ptr[b] <= wr_ptr[b] + 1'b1;
        if (take_bank[b]) open_entry[b] <= head[b];
        if (load)         rd_ptr[b] <= rd_ptr[b] + 1'b1;
        stored[b]    <= stored[b] + push_bank[b] - load;
        occupancy[b] <= occupancy[b] + push_bank[b] - done_bank[b];
        if (load)              head_valid[b] <= 1'b1;
        else if (take_bank[b]) head_valid[b] <= 1'b0;
        if (take_bank[b])      open_valid[b] <= 1'b1;
        else if (done_bank[b]) open_valid[b] <= 1'b0;
      end
    end
  end

  // keep write data, one slot per queue entry
  (* no_rw_check *)
  logic [127:0] data_mem [BANKS * QUEUE];
  logic [127:0] data_read;
  logic [127:0] front_data;
  logic [1:0]   front;
  logic [QUEUE_LOG2-1:0] front_slot;

  // The write data reaches the block RAM a cycle after its push, through registers beside the RAM,
  // so the push never has to travel to the RAM's row. The slot of the front bank is read on every
  // edge. It is stable for at least two cycles before that bank's WRITE, and a request issues its
  // WRITE no sooner than seven cycles after its push, so front_data holds the burst by then.
  logic                        store;
  logic [1:0]                  store_bank;
  logic [QUEUE_LOG2-1:0]       store_slot;
  logic [127:0]                store_data;

  always_ff @(posedge clk) begin
    store      <= in_push;
    store_bank <= in_bank;
    store_slot <= wr_ptr[in_bank];
    store_data <= in_req.data;
    if (store) data_mem[{store_bank, store_slot}] <= store_data;
    data_read  <= data_mem[{front, front_slot}];
    front_data <= data_read;
  end

  // ---------------------------------------------------------------------------------------
  // count down bank and bus timers

  logic issue_rw, issue_act, issue_refresh;
  logic rw_write;

  logic [BANKS-1:0] rc_zero, pre_zero, bank_free, rcd_soon;

  for (genvar b = 0; b < BANKS; b++) begin : g_timer
    sdram_countdown u_rc (
      .clk (clk), .rst (rst), .load (take_bank[b]), .value (4'(T_RC - 1)),
      .zero (rc_zero[b]), .soon ()
    );
    sdram_countdown u_pre (
      .clk (clk), .rst (rst), .load (done_bank[b]),
      .value (rw_write ? 4'(WRITE_TO_ACT - 1) : 4'(READ_TO_ACT - 1)),
      .zero (pre_zero[b]), .soon ()
    );
    sdram_countdown u_rcd (
      .clk (clk), .rst (rst), .load (take_bank[b]), .value (4'(ACT_TO_RW - 1)),
      .zero (), .soon (rcd_soon[b])
    );

    assign bank_free[b] = rc_zero[b] && pre_zero[b];
  end

  // Loading a constant is exact because every spacing obeys the triangle rule: the other
  // direction's timer has always run below its new value when a READ or WRITE issues.
  logic read_soon, write_soon, rrd_zero, rfc_zero;

  sdram_countdown u_read (
    .clk (clk), .rst (rst), .load (issue_rw),
    .value (rw_write ? 4'(WRITE_TO_READ - 1) : 4'(READ_TO_READ - 1)),
    .zero (), .soon (read_soon)
  );
  sdram_countdown u_write (
    .clk (clk), .rst (rst), .load (issue_rw),
    .value (rw_write ? 4'(WRITE_TO_WRITE - 1) : 4'(READ_TO_WRITE - 1)),
    .zero (), .soon (write_soon)
  );
  sdram_countdown u_rrd (
    .clk (clk), .rst (rst), .load (issue_act), .value (4'(T_RRD - 1)),
    .zero (rrd_zero), .soon ()
  );
  sdram_countdown u_rfc (
    .clk (clk), .rst (rst), .load (issue_refresh), .value (4'(T_RFC - 1)),
    .zero (rfc_zero), .soon ()
  );

  // ---------------------------------------------------------------------------------------
  // schedule commands

  logic [1:0] open_order [BANKS];
  logic [2:0] open_count;
  logic       mode_write;
  logic [3:0] batch_count;
  logic [1:0] act_pointer;
  logic       cpl_room;
  logic [CPL_DEPTH_LOG2:0] cpl_used;
  logic       refresh_pending;

  queue_entry_t front_entry;
  logic         rw_ready;
  logic         rw_soon;

  logic [BANKS-1:0] act_candidate;
  logic [BANKS-1:0] candidate_q;
  logic             pick_valid;
  logic [1:0]       pick_bank;
  logic             act_ready;
  logic [1:0]       act_bank;
  queue_entry_t     act_entry;
  logic             current_work;
  logic             other_work;
  logic             all_idle;

  assign front       = open_order[0];
  assign front_entry = open_entry[front];
  assign front_slot  = open_slot[front];
  assign rw_write    = front_entry.write;

  // decide a cycle early whether the front bank issues next
  assign rw_soon = open_count != 0 && rcd_soon[front]
                   && (rw_write ? write_soon : read_soon);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) rw_ready <= 1'b0;
    else     rw_ready <= rw_soon && !issue_rw && !(issue_act && open_count == 0);
  end

  // Pick the bank to activate in two registered steps: the candidates, then a round-robin
  // choice among them. A bank taken while a step is in flight is masked out of it, and tRRD
  // keeps the next ACTIVE two cycles away, so the choice is still valid when it issues.
  always_comb begin
    current_work = 1'b0;
    other_work   = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      act_candidate[b] = head_valid[b] && !open_valid[b] && bank_free[b] && head_write[b] == mode_write;
      if (head_valid[b] && head_write[b] == mode_write) current_work = 1'b1;
      if (head_valid[b] && head_write[b] != mode_write) other_work = 1'b1;
    end

    pick_valid = 1'b0;
    pick_bank  = act_pointer;
    for (int step = BANKS - 1; step >= 0; step--) begin
      if (candidate_q[act_pointer + 2'(step)] && !take_bank[act_pointer + 2'(step)]) begin
        pick_valid = 1'b1;
        pick_bank  = act_pointer + 2'(step);
      end
    end
  end

  // Completion room is checked here and not at READ or WRITE, so an open row always finishes
  // and refresh is never held up while the core, in reset, stops taking completions.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      candidate_q <= '0;
      act_ready   <= 1'b0;
    end else begin
      candidate_q <= act_candidate & ~take_bank;
      act_ready   <= pick_valid && cpl_room;
    end
  end

  always_ff @(posedge clk) begin
    act_bank <= pick_bank;
  end

  assign act_entry = head[act_bank];

  assign all_idle      = open_count == 0 && &bank_free;
  assign issue_rw      = running && rw_ready;
  assign issue_act     = running && act_ready && !rw_ready && rrd_zero && rfc_zero && !refresh_pending;
  assign issue_refresh = running && refresh_pending && all_idle && rfc_zero;

  for (genvar b = 0; b < BANKS; b++) begin : g_take
    assign take_bank[b] = issue_act && act_bank == b;
    assign done_bank[b] = issue_rw && front == b;
  end

`ifndef SYNTHESIS
  // check that the data of every WRITE was stored at least two edges earlier
  logic                        store_before;
  logic [1:0]                  store_before_bank;
  logic [QUEUE_LOG2-1:0]       store_before_slot;
  logic [BANKS*QUEUE-1:0]      awaiting_store;

  always_ff @(posedge clk) begin
    store_before      <= store;
    store_before_bank <= store_bank;
    store_before_slot <= store_slot;
    if (rst) begin
      awaiting_store <= '0;
    end else begin
      if (store) awaiting_store[{store_bank, store_slot}] <= 1'b0;
      if (in_push) awaiting_store[{in_bank, wr_ptr[in_bank]}] <= 1'b1;
    end
    if (!rst && issue_rw && rw_write
        && (awaiting_store[{front, front_slot}]
            || (store_before && {store_before_bank, store_before_slot} == {front, front_slot})))
      $error("WRITE issued before its data reached the block RAM");
  end
`endif

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int b = 0; b < BANKS; b++) open_order[b] <= '0;
      open_count  <= '0;
      mode_write  <= 1'b0;
      batch_count <= '0;
      act_pointer <= '0;
      cpl_room    <= 1'b0;
      cpl_used    <= '0;
    end else begin
      cpl_used <= cpl_level;
      cpl_room <= cpl_used <= (CPL_DEPTH_LOG2 + 1)'((1 << CPL_DEPTH_LOG2) - CPL_RESERVE);

      if (issue_act) begin
        open_order[open_count[1:0]] <= act_bank;
        open_count  <= open_count + 1'b1;
        act_pointer <= act_bank + 1'b1;
      end else if (issue_rw) begin
        for (int b = 0; b < BANKS - 1; b++) open_order[b] <= open_order[b + 1];
        open_count <= open_count - 1'b1;
      end

      // switch between read and write batches
      if (running && other_work && (!current_work || batch_count == 4'(BATCH_LIMIT))) begin
        mode_write  <= !mode_write;
        batch_count <= '0;
      end else if (issue_act && batch_count != 4'(BATCH_LIMIT)) begin
        batch_count <= batch_count + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------------------
  // run the init sequence and refresh

  logic        init_zero;
  logic        init_load;
  logic [14:0] init_value;
  logic        refresh_zero;
  logic [3:0]  refreshes_left;

  sdram_countdown #(.WIDTH(15)) u_init (
    .clk (clk), .rst (rst), .load (init_load), .value (init_value),
    .zero (init_zero), .soon ()
  );

  // The refresh timer reloads itself, so postponed refreshes do not drift the average rate.
  sdram_countdown #(.WIDTH(10)) u_refresh (
    .clk (clk), .rst (rst), .load (refresh_zero || !running), .value (10'(REFRESH_INTERVAL - 1)),
    .zero (refresh_zero), .soon ()
  );

  // Warm marks a device that has seen a mode register set since power-on. Its restart begins
  // with a precharge, because a reset between ACTIVE and READ can leave a row open, and the
  // 200 us wait would otherwise hold it past the device's maximum tRAS.
  always_ff @(posedge clk or posedge por) begin
    if (por)          warm <= 1'b0;
    else if (running) warm <= 1'b1;
  end

  always_comb begin
    init_load  = 1'b0;
    init_value = '0;
    case (state)
      ST_START: begin
        init_load  = 1'b1;
        init_value = warm ? 15'(SETTLE - 1) : 15'(INIT_WAIT - 1);
      end
      ST_SETTLE: begin
        init_load  = init_zero;
        init_value = 15'(INIT_WAIT - 1);
      end
      ST_WAIT: begin
        init_load  = init_zero;
        init_value = 15'(T_RP - 1);
      end
      ST_REFRESH: begin
        init_load  = init_zero;
        init_value = (refreshes_left != 0) ? 15'(T_RFC - 1) : 15'(T_MRD - 1);
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state           <= ST_START;
      refreshes_left  <= '0;
      refresh_pending <= 1'b0;
    end else begin
      case (state)
        ST_START: begin
          if (warm) state <= ST_SETTLE;
          else      state <= ST_WAIT;
        end

        ST_SETTLE: begin
          if (init_zero) state <= ST_WAIT;
        end

        ST_WAIT: begin
          if (init_zero) begin
            state          <= ST_PRECHARGE;
            refreshes_left <= 4'(INIT_REFRESHES);
          end
        end

        ST_PRECHARGE: begin
          if (init_zero) state <= ST_REFRESH;
        end

        ST_REFRESH: begin
          if (init_zero && refreshes_left != 0) refreshes_left <= refreshes_left - 1'b1;
          else if (init_zero)                   state <= ST_MODE;
        end

        ST_MODE: begin
          if (init_zero) state <= ST_RUN;
        end

        ST_RUN: begin
          if (refresh_zero)       refresh_pending <= 1'b1;
          else if (issue_refresh) refresh_pending <= 1'b0;
        end

        default: state <= ST_START;
      endcase
    end
  end

  // Open the intake on the edge that enters ST_RUN, which the controller leaves only through reset.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) intake_open <= 1'b0;
    else     intake_open <= running || (state == ST_MODE && init_zero);
  end

  // check that the intake register follows the state
`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst && intake_open != running) $error("intake register differs from ST_RUN");
  end
`endif

  // ---------------------------------------------------------------------------------------
  // register commands for the pins

  command_e    next_command;
  logic [1:0]  next_ba;
  logic [12:0] next_a;

  always_comb begin
    next_command = SD_NOP;
    next_ba      = '0;
    next_a       = '0;

    case (state)
      ST_SETTLE, ST_WAIT: begin
        if (init_zero) begin
          next_command = SD_PRECHARGE;
          next_a[10]   = 1'b1;
        end
      end

      ST_REFRESH: begin
        if (init_zero && refreshes_left != 0) begin
          next_command = SD_REFRESH;
        end else if (init_zero) begin
          next_command = SD_MODE;
          next_a       = MODE_WORD;
        end
      end

      ST_RUN: begin
        if (issue_rw) begin
          if (rw_write) next_command = SD_WRITE;
          else          next_command = SD_READ;
          next_ba = front;
          next_a  = {2'b00, 1'b1, 1'b0, front_entry.column, 2'b00};
        end else if (issue_act) begin
          next_command = SD_ACTIVE;
          next_ba      = act_bank;
          next_a       = act_entry.row;
        end else if (issue_refresh) begin
          next_command = SD_REFRESH;
        end
      end

      default: ;
    endcase
  end

  command_e    cmd_q;
  logic [1:0]  ba_q;
  logic [12:0] a_q;
  logic        dqm_q;
  logic        write_q;
  logic        cke_q;
  logic [95:0] write_rest;
  logic [1:0]  beats_left;

  always_ff @(posedge clk or posedge por) begin
    if (por) begin
      cke_q  <= 1'b0;
      io_cke <= 1'b0;
    end else begin
      cke_q  <= 1'b1;
      io_cke <= cke_q;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      cmd_q      <= SD_DESELECT;
      ba_q       <= '0;
      a_q        <= '0;
      dqm_q      <= 1'b1;
      write_q    <= 1'b0;
      io_cs_n    <= 1'b1;
      io_ras_n   <= 1'b1;
      io_cas_n   <= 1'b1;
      io_we_n    <= 1'b1;
      io_ba      <= '0;
      io_a       <= '0;
      io_dqm     <= '1;
      io_dq_oe   <= 1'b0;
      beats_left <= '0;
    end else begin
      cmd_q   <= next_command;
      ba_q    <= next_ba;
      a_q     <= next_a;
      dqm_q   <= !running;
      write_q <= issue_rw && rw_write;

      {io_cs_n, io_ras_n, io_cas_n, io_we_n} <= cmd_q;
      io_ba  <= ba_q;
      io_a   <= a_q;
      io_dqm <= {4{dqm_q}};

      io_dq_oe   <= write_q || beats_left != 0;
      beats_left <= write_q ? 2'(BURST - 1) : (beats_left != 0 ? beats_left - 1'b1 : 2'd0);
    end
  end

  // front_data still holds the burst of the bank that the WRITE on the last edge popped
  always_ff @(posedge clk) begin
    if (write_q) begin
      io_dq_out  <= front_data[31:0];
      write_rest <= front_data[127:32];
    end else begin
      io_dq_out  <= write_rest[31:0];
      write_rest <= {32'd0, write_rest[95:32]};
    end
  end

  // ---------------------------------------------------------------------------------------
  // return completions

  tracker_t     pipe [PIPE];
  tracker_t     read_done, write_done;
  logic [127:0] read_data;
  logic         read_beat;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int i = 0; i < PIPE; i++) pipe[i] <= '0;
    end else begin
      pipe[0] <= {issue_rw, rw_write, front_entry.lane, front_entry.id};
      for (int i = 1; i < PIPE; i++) pipe[i] <= pipe[i - 1];
    end
  end

  assign read_done  = pipe[READ_DONE];
  assign write_done = pipe[WRITE_DONE];

  // collect the four beats
  always_comb begin
    tracker_t stage;
    read_beat = 1'b0;
    for (int i = READ_FIRST; i < READ_FIRST + BURST; i++) begin
      stage = pipe[i];
      if (stage.valid && !stage.write) read_beat = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_beat) read_data <= {io_dq_in, read_data[127:32]};
  end

  // A write completion carries whatever the read register holds, since no lane reads it.
  always_comb begin
    cpl_push       = 1'b0;
    cpl_data.epoch = epoch;
    cpl_data.write = write_done.write;
    cpl_data.lane  = write_done.lane;
    cpl_data.id    = write_done.id;
    cpl_data.data  = read_data;
    if (read_done.valid && !read_done.write) begin
      cpl_push       = 1'b1;
      cpl_data.write = 1'b0;
      cpl_data.lane  = read_done.lane;
      cpl_data.id    = read_done.id;
    end else if (write_done.valid && write_done.write) begin
      cpl_push = 1'b1;
    end
  end

endmodule
