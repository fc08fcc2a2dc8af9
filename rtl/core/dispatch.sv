// Flow hash and lane dispatch

module dispatch
  import policer_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  // receive FIFO, word 0 is the older
  input  logic [1:0]         rd_valid,
  input  rx_fifo_word_t      rd_word [2],
  output logic [1:0]         rd_pop,

  // lane inputs, where every valid operation is taken
  output logic [LANES-1:0]   lane_valid,
  input  logic [LANES-1:0]   lane_space,
  output lane_op_t           lane_op [LANES],

  // answers for commands with a reserved opcode
  output logic               err_valid,
  input  logic               err_ready,
  output result_word_t       err_word,

  // nothing held, for the drain before a core reset
  output logic               empty
);

  // targets beyond the lanes
  localparam logic [3:0] TO_ERROR   = 4'd8;
  localparam logic [3:0] TO_DISCARD = 4'd9;

  // pairs held between the FIFO and the lanes
  localparam int PAIRS     = 4;
  localparam int PAIR_BITS = $clog2(PAIRS);

  // One pop takes up to two operations from the FIFO head, a command (two words) or up to two
  // descriptors. The pair keeps both words whole, because a command's second word is word 1.
  typedef struct packed {
    logic [1:0]  valid;
    logic        command;
    logic        malformed;
    logic        discard;
    logic [62:0] first;
    logic [62:0] second;
  } raw_pair_t;

  typedef struct packed {
    raw_pair_t     raw;
    bucket_place_t place0;
    bucket_place_t place1;
    logic [3:0]    target0;
    logic [3:0]    target1;
  } pair_t;

  // find the offers at the FIFO head
  rx_fifo_word_t word0, word1;
  logic          offer0_valid, offer1_valid, offer0_pair;

  assign word0 = rd_word[0];
  assign word1 = rd_word[1];

  always_comb begin
    offer0_valid = rd_valid[0];
    offer0_pair  = 1'b0;
    if (word0.cmd_first && !word0.cmd_second) begin
      offer0_valid = rd_valid[0] && rd_valid[1];
      offer0_pair  = word1.cmd_second;
    end
    offer1_valid = offer0_valid && !offer0_pair && rd_valid[1] && !word1.cmd_first && !word1.cmd_second;
  end

  // Pop only while the pair queue has room for everything already popped. The count is a
  // register, so the pop never waits on the lanes' ready signals.
  logic [PAIR_BITS:0] pairs_held;
  logic               pop, pair_done;

  assign pop       = !rst && offer0_valid && pairs_held < (PAIR_BITS+1)'(PAIRS);
  assign rd_pop[0] = pop;
  assign rd_pop[1] = pop && (offer0_pair || offer1_valid);

  always_ff @(posedge clk) begin
    if (rst) pairs_held <= '0;
    else     pairs_held <= pairs_held + (PAIR_BITS+1)'(pop) - (PAIR_BITS+1)'(pair_done);
  end

  // stage the popped words
  raw_pair_t popped;

  always_ff @(posedge clk) begin
    if (rst) popped.valid <= '0;
    else     popped.valid <= {pop && offer1_valid, pop};
    popped.command   <= word0.cmd_first && !word0.cmd_second;
    popped.malformed <= !word1.cmd_second;
    popped.discard   <= word0.cmd_second;
    popped.first     <= word0.word[62:0];
    popped.second    <= word1.word[62:0];
  end

  // The hash multiplier takes a cycle of its own. Bits 22:0 of bucket x HASH_MULT are the low
  // 18 x 18 product plus the low five bits of the two cross terms shifted by 18, so only the
  // 18 x 18 product needs a multiplier, and the sum is formed after its register.
  localparam logic [17:0] MULT_LOW  = HASH_MULT[17:0];
  localparam logic [4:0]  MULT_HIGH = HASH_MULT[22:18];

  function automatic logic [4:0] cross_terms(input logic [4:0] high, input logic [4:0] low);
    return 5'(high * MULT_LOW[4:0]) + 5'(low * MULT_HIGH);
  endfunction

  function automatic bucket_place_t mix(input logic [22:0] low, input logic [4:0] terms);
    logic [22:0] product;
    product = low + {terms, 18'd0};
    return bucket_place_t'(product ^ (product >> 11));
  endfunction

  raw_pair_t   hashed;
  logic [22:0] product0, product1;
  logic [22:0] low0, low1;
  logic [4:0]  cross0, cross1;

  assign product0 = popped.first[17:0] * MULT_LOW;
  assign product1 = popped.second[17:0] * MULT_LOW;

  always_ff @(posedge clk) begin
    if (rst) hashed.valid <= '0;
    else     hashed.valid <= popped.valid;
    hashed.command   <= popped.command;
    hashed.malformed <= popped.malformed;
    hashed.discard   <= popped.discard;
    hashed.first     <= popped.first;
    hashed.second    <= popped.second;
    low0   <= product0;
    low1   <= product1;
    cross0 <= cross_terms(popped.first[22:18], popped.first[4:0]);
    cross1 <= cross_terms(popped.second[22:18], popped.second[4:0]);
  end

  // choose the targets
  function automatic logic [3:0] target_of(input logic discard, input logic command,
                                           input logic malformed, input logic [1:0] opcode,
                                           input logic [2:0] lane);
    if (discard) return TO_DISCARD;
    if (command && (malformed || opcode > CMD_READ)) return TO_ERROR;
    return {1'b0, lane};
  endfunction

  pair_t incoming;

  always_comb begin
    incoming.raw     = hashed;
    incoming.place0  = mix(low0, cross0);
    incoming.place1  = mix(low1, cross1);
    incoming.target0 = target_of(hashed.discard, hashed.command, hashed.malformed,
                                 hashed.first[38:37], incoming.place0.lane);
    incoming.target1 = {1'b0, incoming.place1.lane};
  end

  // hold the pairs in distributed RAM
  pair_t                pair_mem [PAIRS];
  pair_t                head;
  logic [PAIR_BITS-1:0] write_ptr, read_ptr;
  logic                 head_valid;

  always_ff @(posedge clk) begin
    if (hashed.valid[0]) pair_mem[write_ptr] <= incoming;
  end

  assign head       = pair_mem[read_ptr];
  assign head_valid = pairs_held > (PAIR_BITS+1)'(popped.valid[0]) + (PAIR_BITS+1)'(hashed.valid[0]);

  // decode the head pair
  function automatic lane_op_t decode(input logic [62:0] first, input logic [62:0] second,
                                      input logic is_command, input logic [7:0] set,
                                      input logic [11:0] tag);
    // reserved fields are ignored
    /* verilator lint_off UNUSEDSIGNAL */
    descriptor_t   desc;
    command_t      cmd;
    command_data_t data;
    /* verilator lint_on UNUSEDSIGNAL */
    lane_op_t      op;

    desc = descriptor_t'({1'b0, first});
    cmd  = command_t'({1'b0, first});
    data = command_data_t'({1'b0, second});

    op        = '0;
    op.bucket = desc.bucket;
    op.set    = set;
    op.tag    = tag;

    if (!is_command) begin
      op.kind       = OP_DESC;
      op.length     = desc.length;
      op.precolor   = desc.precolor;
      op.result_tag = desc.tag;
    end else begin
      op.result_tag = cmd.tag;
      if (cmd.opcode == CMD_WRITE) begin
        op.kind            = OP_WRITE;
        op.write_committed = data.committed_bytes;
        op.write_peak      = data.peak_bytes;
        op.write_profile   = data.profile;
      end else begin
        op.kind = OP_READ;
      end
    end
    return op;
  endfunction

  lane_op_t op0, op1;

  assign op0 = decode(head.raw.first, head.raw.second, head.raw.command, head.place0.set, head.place0.tag);
  assign op1 = decode(head.raw.second, head.raw.second, 1'b0, head.place1.set, head.place1.tag);

  // issue the head pair in order, at most one operation per target and cycle
  logic       sent0;
  logic       wait0, wait1;
  logic       go0, go1;
  logic [3:0] target0, target1;

  function automatic logic target_free(input logic [3:0] target, input logic [LANES-1:0] space,
                                       input logic error_busy, input logic error_ready);
    if (target < 4'(LANES)) return space[target[2:0]];
    if (target == TO_ERROR) return !error_busy || error_ready;
    return 1'b1;
  endfunction

  // Issue reads a copy of each lane's space flag taken a cycle earlier, so that no path runs from
  // one lane through the issue logic into another. The lane's flag allows for that cycle.
  logic [LANES-1:0] space_seen;

  always_ff @(posedge clk) begin
    if (rst) space_seen <= '0;
    else     space_seen <= lane_space;
  end

  assign target0 = head.target0;
  assign target1 = head.target1;
  assign wait0   = head_valid && head.raw.valid[0] && !sent0;
  assign wait1   = head_valid && head.raw.valid[1];

  assign go0 = wait0 && target_free(target0, space_seen, err_valid, err_ready);
  assign go1 = wait1 && (!wait0 || (go0 && target1 != target0))
               && target_free(target1, space_seen, err_valid, err_ready);

  assign pair_done = head_valid && (!wait0 || go0) && (!wait1 || go1);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      sent0     <= 1'b0;
    end else begin
      if (hashed.valid[0]) write_ptr <= write_ptr + 1'b1;
      if (pair_done) begin
        read_ptr <= read_ptr + 1'b1;
        sent0    <= 1'b0;
      end else if (go0) begin
        sent0    <= 1'b1;
      end
    end
  end

  // load the lane output registers
  // A lane takes its operation in the cycle that it is valid, so valid lasts one cycle and the
  // operation register loads in every cycle.
  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (rst) lane_valid[k] <= 1'b0;
      else     lane_valid[k] <= (go0 && target0 == 4'(k)) || (go1 && target1 == 4'(k));

      lane_op[k] <= wait0 && target0 == 4'(k) ? op0 : op1;
    end
  end

  // Error answers wait in their own register, which the merge takes like a lane's result word.
  always_ff @(posedge clk) begin
    if (rst)                               err_valid <= 1'b0;
    else if (go0 && target0 == TO_ERROR)   err_valid <= 1'b1;
    else if (err_ready)                    err_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!err_valid || err_ready) begin
      err_word <= '{last: 1'b1,
                    data: result_t'{kind: KIND_WRITE_DONE, status: ST_TABLE, color: RED,
                                    tag: op0.result_tag}};
    end
  end

  // Tell the core that nothing is held, popped or waiting for the error answer, from a register
  // beside the issue logic, because the output registers themselves sit beside their lanes. An
  // output register can be loaded only from a held pair.
  always_ff @(posedge clk) begin
    if (rst) empty <= 1'b1;
    else     empty <= pairs_held == '0 && !pop && !(err_valid && !err_ready);
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst && empty && (pairs_held != '0 || |lane_valid || err_valid))
      $error("dispatch empty flag set while it holds work");
    if (!rst && pop && pairs_held == (PAIR_BITS+1)'(PAIRS)) $error("dispatch pair queue overflow");
    if (!rst && go1 && target1 == TO_ERROR) $error("second operation of a pair sent to the error answer");
    if (!rst && hashed.valid[0] && incoming.place0 != bucket_hash(hashed.first[22:0]))
      $error("split hash differs from bucket_hash for bucket %h", hashed.first[22:0]);
    if (!rst && hashed.valid[1] && incoming.place1 != bucket_hash(hashed.second[22:0]))
      $error("split hash differs from bucket_hash for bucket %h", hashed.second[22:0]);
  end
`endif

endmodule
