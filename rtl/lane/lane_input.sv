// Lane input FIFO

module lane_input
  import policer_pkg::*;
(
  input  logic     clk,
  input  logic     rst,

  input  logic     open,
  input  logic     in_valid,
  output logic     in_space,
  input  lane_op_t in_op,

  input  logic     take,
  input  logic     pop,
  input  logic     rewind,
  output logic     head_valid,
  output lane_op_t head,

  // slots of the head and of the operation written this cycle
  output logic [$clog2(LANE_IN_DEPTH)-1:0] head_slot,
  output logic [$clog2(LANE_IN_DEPTH)-1:0] write_slot
);

  localparam int BITS = $clog2(LANE_IN_DEPTH);

  // Only the fields that steer issue are kept here. The lane keeps the others by slot, and the
  // timestamp is taken at lane entry.
  typedef struct packed {
    logic [1:0]  kind;
    logic [22:0] bucket;
    logic [7:0]  set;
    logic [11:0] tag;
  } stored_t;

  stored_t       mem [LANE_IN_DEPTH];
  stored_t       incoming, fetched, head_q;
  logic          head_q_valid;
  logic [BITS:0] write_ptr, pop_ptr, take_ptr;
  logic          push, back;

  // The space flag is a register, and every valid operation is pushed. The dispatcher sends an
  // operation two cycles after it saw the flag, so the next flag counts a push for the current
  // cycle and each of the two before it in which the flag was set, and it sees pops a cycle late.
  // The FIFO can never overflow.
  logic          space_q, space_d1, space_d2;
  logic [BITS:0] stored;

  assign in_space = space_q;
  assign push     = in_valid;
  assign stored   = write_ptr - pop_ptr;

  always_ff @(posedge clk) begin
    if (rst) begin
      space_q  <= 1'b0;
      space_d1 <= 1'b0;
      space_d2 <= 1'b0;
    end else begin
      space_q  <= open && 32'(stored) + 32'(space_q) + 32'(space_d1) + 32'(space_d2) + 1 <= LANE_IN_DEPTH;
      space_d1 <= space_q;
      space_d2 <= space_d1;
    end
  end

  assign incoming   = '{kind: in_op.kind, bucket: in_op.bucket, set: in_op.set, tag: in_op.tag};
  assign write_slot = write_ptr[BITS-1:0];

  always_ff @(posedge clk) begin
    if (push) mem[write_ptr[BITS-1:0]] <= incoming;
  end

  // Rewind only when operations were taken and not yet popped. The head register then holds a
  // younger operation, so it is refetched and not offered for that cycle.
  assign back       = rewind && take_ptr != pop_ptr;
  assign head_valid = head_q_valid && !back;

  // fetch the operation that follows the head, or the oldest unpopped one
  logic [BITS-1:0] fetch_ptr;
  assign fetch_ptr = back ? pop_ptr[BITS-1:0] : take_ptr[BITS-1:0] + 1'b1;
  assign fetched   = mem[fetch_ptr];

  // Load the head on a take, a rewind or an empty head, and hold it otherwise. Its data never
  // depends on the take, because an empty head cannot be taken, so the late take only enables.
  logic [BITS:0] take_next;
  logic          empty_back, empty_take, empty_hold;
  logic          head_load, head_next_valid;
  stored_t       head_next;

  always_comb begin
    take_next  = take_ptr + 1'b1;
    empty_back = pop_ptr == write_ptr;
    empty_take = take_next == write_ptr;
    empty_hold = take_ptr == write_ptr;
    head_load  = back || take || empty_hold;
    if (back) begin
      head_next       = empty_back ? incoming : fetched;
      head_next_valid = !empty_back || push;
    end else if (empty_hold) begin
      head_next       = incoming;
      head_next_valid = push;
    end else begin
      head_next       = empty_take ? incoming : fetched;
      head_next_valid = !empty_take || push;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr    <= '0;
      pop_ptr      <= '0;
      take_ptr     <= '0;
      head_q_valid <= 1'b0;
    end else begin
      write_ptr <= write_ptr + (BITS+1)'(push);
      pop_ptr   <= pop_ptr + (BITS+1)'(pop);
      take_ptr  <= back ? pop_ptr : take ? take_next : take_ptr;
      if (head_load) head_q_valid <= head_next_valid;
    end
    if (head_load) head_q <= head_next;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst && push && stored == (BITS+1)'(LANE_IN_DEPTH)) $error("input FIFO overflow");
    if (!rst && push && !space_d2) $error("operation sent without space two cycles before");
    if (!rst && take && back) $error("input taken while rewinding");
    if (!rst && take && empty_hold) $error("empty head taken");
  end
`endif

  // the head always holds the operation at the take pointer
  assign head_slot = take_ptr[BITS-1:0];

  always_comb begin
    head        = '0;
    head.kind   = head_q.kind;
    head.bucket = head_q.bucket;
    head.set    = head_q.set;
    head.tag    = head_q.tag;
  end

endmodule
