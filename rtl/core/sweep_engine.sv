// Aging sweep and bulk initialisation

module sweep_engine
  import policer_pkg::*;
#(
  parameter int INDEX_BITS     = BUCKET_BITS,
  parameter int VISIT_INTERVAL = 192,
  parameter int BACKLOG        = 16
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    por,

  // core reset drain
  input  logic                    pause,

  // host
  input  logic                    init_start,
  input  logic [22:0]             init_committed,
  input  logic [22:0]             init_peak,
  input  logic [PROFILE_BITS-1:0] init_profile,
  input  logic [INDEX_BITS-1:0]   init_first,
  input  logic [INDEX_BITS:0]     init_count,
  input  logic                    mark_valid,
  input  logic                    table_invalidate,
  output logic                    init_busy,
  output logic                    init_done,
  output logic                    table_valid,
  output logic [INDEX_BITS-1:0]   sweep_index,
  output logic [31:0]             sweep_passes,

  // lane sweep ports, and the same offers before the core reset masks them
  output logic [LANES-1:0]        sweep_valid,
  output logic [LANES-1:0]        sweep_offer,
  input  logic [LANES-1:0]        sweep_ready,
  output lane_op_t                sweep_op [LANES]
);

  localparam int TICK_BITS = $clog2(VISIT_INTERVAL);
  localparam int OWED_BITS = $clog2(BACKLOG + 1);
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = '1;

  if (INDEX_BITS < 4 || INDEX_BITS > BUCKET_BITS) begin : g_bad_width
    $error("INDEX_BITS must lie between 4 and the bucket index width");
  end

  // release the power-on clear on this clock
  logic por_sync;

  reset_sync u_por_sync (.clk(clk), .rst_in(por), .rst_out(por_sync));

  // time the visits
  logic [TICK_BITS-1:0] tick_count;
  logic                 tick;

  assign tick = tick_count == TICK_BITS'(VISIT_INTERVAL - 1);

  always_ff @(posedge clk) begin
    if (por_sync || tick) tick_count <= '0;
    else                  tick_count <= tick_count + 1'b1;
  end

  // Count visits that are due but not yet placed, up to BACKLOG. Waits at a busy lane are made up
  // afterwards, so they do not stretch the pass. A stall longer than BACKLOG intervals lengthens
  // the pass by the excess, and the catch-up burst stays at BACKLOG visits.
  // No visits fall due while the table is invalid or being initialised, so a bulk initialisation
  // lengthens the pass by its own duration.
  logic [OWED_BITS-1:0] owed;
  logic                 place_sweep, place_write;
  logic                 sweeping;
  logic                 running, start_request;

  assign sweeping = table_valid && !init_busy;

  always_ff @(posedge clk) begin
    if (por_sync) owed <= '0;
    else begin
      case ({tick && sweeping && owed != OWED_BITS'(BACKLOG), place_sweep})
        2'b10:   owed <= owed + 1'b1;
        2'b01:   owed <= owed - 1'b1;
        default: ;
      endcase
    end
  end

  // Walk both cursors in index order. Each keeps index * HASH_MULT alongside the index, so the
  // hash needs one adder per step instead of a multiplier.
  logic [INDEX_BITS-1:0] sweep_cursor, write_cursor;
  logic [BUCKET_BITS-1:0] sweep_product, write_product;
  logic                   sweep_last, write_last;

  assign sweep_last = sweep_cursor == LAST_INDEX;
  assign write_last = write_cursor == LAST_INDEX;

  always_ff @(posedge clk) begin
    if (por_sync) begin
      sweep_cursor  <= '0;
      sweep_product <= '0;
    end else if (place_sweep) begin
      sweep_cursor  <= sweep_cursor + 1'b1;
      sweep_product <= sweep_last ? '0 : sweep_product + HASH_MULT;
    end
  end

  assign sweep_index = sweep_cursor;

  // hash the bucket in use
  logic [BUCKET_BITS-1:0] bucket, product;
  bucket_place_t          place;

  assign bucket  = BUCKET_BITS'(running ? write_cursor : sweep_cursor);
  assign product = running ? write_product : sweep_product;
  assign place   = bucket_place_t'(product ^ (product >> 11));

  // Hold one visit or write per lane until the lane takes it. A bucket whose lane is still busy
  // waits, and the walk with it, so every lane sees its buckets in index order and none is skipped.
  // Lanes with a free slot keep working, which lets a bulk initialisation use all eight at once.
  logic [LANES-1:0]       slot_valid, slot_write, slot_last;
  logic [BUCKET_BITS-1:0] slot_bucket [LANES];
  logic [SET_BITS-1:0]    slot_set [LANES];
  logic [TAG_BITS-1:0]    slot_tag [LANES];
  logic [LANES-1:0]       taken;
  logic                   writes_left;
  logic                   preparing;
  logic                   open;

  assign taken = sweep_valid & sweep_ready;
  assign open  = !rst && !pause && !slot_valid[place.lane];

  assign place_sweep = open && sweeping && owed != '0;
  assign place_write = open && writes_left;

  for (genvar k = 0; k < LANES; k++) begin : g_slot
    logic valid_next;

    always_comb begin
      valid_next = slot_valid[k];
      if (por_sync)                                                         valid_next = 1'b0;
      else if ((place_sweep || place_write) && place.lane == LANE_BITS'(k)) valid_next = 1'b1;
      else if (taken[k])                                                    valid_next = 1'b0;
    end

    // A second copy of the valid bit goes to the lane and is placed beside it, so that the
    // engine's own copy stays with the logic that waits for every slot to empty. Both are kept,
    // or synthesis would merge them.
    (* keep *)
    always_ff @(posedge clk) slot_valid[k] <= valid_next;
    (* keep *)
    always_ff @(posedge clk) sweep_offer[k] <= valid_next;

    always_ff @(posedge clk) begin
      if ((place_sweep || place_write) && place.lane == LANE_BITS'(k)) begin
        slot_write[k]  <= running;
        slot_last[k]   <= !running && sweep_last;
        slot_bucket[k] <= bucket;
        slot_set[k]    <= place.set;
        slot_tag[k]    <= place.tag;
      end
    end
  end

  // count completed passes
  logic pass_end;

  assign pass_end = |(taken & slot_last & ~slot_write);

  always_ff @(posedge clk) begin
    if (por_sync)      sweep_passes <= '0;
    else if (pass_end) sweep_passes <= sweep_passes + 1'b1;
  end

  // bulk initialisation
  logic [22:0]             default_committed, default_peak;
  logic [PROFILE_BITS-1:0] default_profile;
  logic                    whole_table;
  logic                    start;

  // Hold a start until every lane has taken its offer, because the offered fields come from the
  // defaults latched here. The request already counts as busy, which closes intake and stops new
  // sweep visits.
  logic request;

  assign request   = init_start && !init_busy && !rst;
  assign start     = start_request && !rst && !(|slot_valid);
  assign init_busy = running || start_request;

  always_ff @(posedge clk) begin
    if (por_sync || table_invalidate || start) start_request <= 1'b0;
    else if (request)                          start_request <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      default_committed <= init_committed;
      default_peak      <= init_peak;
      default_profile   <= init_profile;
    end
  end

  always_ff @(posedge clk) begin
    if (request) whole_table <= init_count[INDEX_BITS];
  end

  // Form first * HASH_MULT one bit per cycle, most significant bit first, before the first write.
  // The range may start anywhere, and a multiplier for this one product would be wasted.
  localparam int STEP_BITS = $clog2(INDEX_BITS + 1);

  logic [INDEX_BITS-1:0] first_bits;
  logic [STEP_BITS-1:0]  prepare_steps;
  logic [INDEX_BITS:0]   writes_remaining;

  assign preparing   = prepare_steps != '0;
  assign writes_left = running && !preparing && writes_remaining != '0;

  // one adder for the product and the walk
  logic [BUCKET_BITS-1:0] product_base, product_step;

  assign product_base = preparing ? write_product << 1 : write_product;
  assign product_step = (preparing ? first_bits[INDEX_BITS-1] : 1'b1) ? HASH_MULT : '0;

  always_ff @(posedge clk) begin
    if (por_sync) begin
      prepare_steps <= '0;
    end else if (start) begin
      first_bits    <= init_first;
      prepare_steps <= STEP_BITS'(INDEX_BITS);
      write_cursor  <= init_first;
      write_product <= '0;
    end else if (preparing || place_write) begin
      first_bits    <= first_bits << 1;
      prepare_steps <= prepare_steps - STEP_BITS'(preparing);
      write_cursor  <= write_cursor + INDEX_BITS'(!preparing);
      write_product <= !preparing && write_last ? '0 : product_base + product_step;
    end
  end

  // count the writes of the range
  always_ff @(posedge clk) begin
    if (start)            writes_remaining <= init_count[INDEX_BITS] ? {1'b1, INDEX_BITS'(0)} : init_count;
    else if (place_write) writes_remaining <= writes_remaining - 1'b1;
  end

  // Mark the table valid once every lane has taken its last write of a whole-table run. Each lane
  // keeps entry order per bucket, so a later operation can only meet the written entry. A run over
  // part of the table leaves the valid mark as it was.
  always_ff @(posedge clk) begin
    if (por_sync) begin
      running     <= 1'b0;
      init_done   <= 1'b0;
      table_valid <= 1'b0;
    end else if (table_invalidate) begin
      running     <= 1'b0;
      init_done   <= 1'b0;
      table_valid <= 1'b0;
    end else if (request) begin
      init_done   <= 1'b0;
      if (init_count[INDEX_BITS]) table_valid <= 1'b0;
    end else if (start) begin
      running     <= 1'b1;
    end else if (running) begin
      if (!preparing && !writes_left && !(|(slot_valid & slot_write))) begin
        running     <= 1'b0;
        init_done   <= 1'b1;
        if (whole_table) table_valid <= 1'b1;
      end
    end else if (mark_valid && !init_busy) begin
      table_valid <= 1'b1;
    end
  end

  // drive the lane ports
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      sweep_valid[k]              = slot_valid[k] && !rst;
      sweep_op[k]                 = '0;
      sweep_op[k].kind            = slot_write[k] ? OP_WRITE : OP_SWEEP;
      sweep_op[k].bucket          = slot_bucket[k];
      sweep_op[k].set             = slot_set[k];
      sweep_op[k].tag             = slot_tag[k];
      sweep_op[k].write_committed = default_committed;
      sweep_op[k].write_peak      = default_peak;
      sweep_op[k].write_profile   = default_profile;
    end
  end

endmodule
