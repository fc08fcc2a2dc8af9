// Result merge

module result_merge
  import policer_pkg::*;
#(
  // the lanes and the dispatcher's error answers
  parameter int SOURCES     = LANES + 1,
  parameter int GROUP_WORDS = 5
) (
  input  logic               clk,
  input  logic               rst,

  input  logic [SOURCES-1:0] in_valid,
  output logic [SOURCES-1:0] in_ready,
  input  result_word_t       in_word [SOURCES],

  // word 0 is the older, and word 1 is valid only with word 0
  output logic [1:0]         res_valid,
  input  logic               res_ready,
  output result_word_t       res_word [2]
);

  localparam int IW = $clog2(GROUP_WORDS + 1);

  function automatic logic [SOURCES-1:0] lowest(input logic [SOURCES-1:0] bits);
    return bits & ~(bits - 1'b1);
  endfunction

  function automatic logic [SOURCES-1:0] highest(input logic [SOURCES-1:0] bits);
    logic [SOURCES-1:0] reversed, picked;
    reversed = {<<{bits}};
    picked   = lowest(reversed);
    return {<<{picked}};
  endfunction

  function automatic logic [SOURCES-1:0] above(input logic [SOURCES-1:0] grant);
    logic [SOURCES-1:0] mask;
    for (int i = 0; i < SOURCES; i++) mask[i] = |(grant & ((SOURCES'(1) << i) - 1'b1));
    return mask;
  endfunction

  function automatic result_word_t select(input logic [SOURCES-1:0] grant,
                                          input result_word_t words [SOURCES]);
    result_word_t picked;
    picked = '0;
    for (int i = 0; i < SOURCES; i++) if (grant[i]) picked = picked | words[i];
    return picked;
  endfunction

  // Every source enters through a two-word skid buffer with a registered ready, so that the pick
  // below sees only local registers and the sources see only a flip-flop.
  logic [SOURCES-1:0] src_valid, src_pop, spare_valid;
  result_word_t       src_word [SOURCES];
  result_word_t       spare_word [SOURCES];

  always_ff @(posedge clk) begin
    for (int i = 0; i < SOURCES; i++) begin
      if (rst) begin
        src_valid[i]   <= 1'b0;
        spare_valid[i] <= 1'b0;
        in_ready[i]    <= 1'b0;
      end else begin
        if (!src_valid[i] || src_pop[i]) begin
          src_valid[i]   <= spare_valid[i] || (in_valid[i] && in_ready[i]);
          spare_valid[i] <= 1'b0;
          in_ready[i]    <= 1'b1;
        end else if (in_valid[i] && in_ready[i]) begin
          spare_valid[i] <= 1'b1;
          in_ready[i]    <= 1'b0;
        end else begin
          in_ready[i]    <= !spare_valid[i];
        end
      end

      if (!src_valid[i] || src_pop[i]) src_word[i] <= spare_valid[i] ? spare_word[i] : in_word[i];
      if (in_valid[i] && in_ready[i]) spare_word[i] <= in_word[i];
    end
  end

  // A group is gathered whole in its own buffer while single words of the other sources pass, and
  // it then leaves two words per cycle. Words of a group are never interleaved with other words.
  typedef enum logic [1:0] {
    GROUP_IDLE,
    GROUP_GATHER,
    GROUP_WRITE,
    GROUP_SEND
  } group_state_e;

  group_state_e       group_state;
  logic [SOURCES-1:0] group_owner, group_above;
  result_word_t       group_words [GROUP_WORDS];
  logic [IW-1:0]      group_count, group_sent;

  logic [SOURCES-1:0] starts, group_pick, group_pop;
  logic               group_take;

  logic [SOURCES-1:0] single, group_first;

  // a source not owned by the gatherer always shows the first word of a group or a single word
  assign starts = src_valid & ~group_owner;

  always_comb begin
    for (int i = 0; i < SOURCES; i++) begin
      single[i]      = starts[i] && src_word[i].last;
      group_first[i] = starts[i] && !src_word[i].last;
    end
  end

  // Pick a group to gather, round robin. Its first word is taken in the next cycle, once the owner
  // is a register, so the pick never drives the gather multiplexer.
  always_comb begin
    group_pick = (|(group_first & group_above)) ? lowest(group_first & group_above) : lowest(group_first);
    group_take = !rst && group_state == GROUP_IDLE && |group_first;
    group_pop  = '0;
    if (!rst && group_state == GROUP_GATHER) group_pop = group_owner & src_valid;
  end

  // Gather through a register, because the pick and its multiplexer leave no time for the write.
  // The group is sent only after its last word has been written.
  result_word_t  group_in, gather_word;
  logic          gather_write;
  logic [IW-1:0] gather_index;

  assign group_in = select(group_pop, src_word);

  always_ff @(posedge clk) begin
    gather_word  <= group_in;
    gather_index <= group_count;
    if (gather_write) group_words[gather_index] <= gather_word;
  end

  always_ff @(posedge clk) begin
    if (rst) gather_write <= 1'b0;
    else     gather_write <= |group_pop;
  end

  // output pair, loaded whenever it is empty or leaving
  logic               load;
  logic [SOURCES-1:0] first_pick, second_pick, last_pick, upper, lower, above_last;
  logic               send_group;

  assign load       = !rst && (!res_valid[0] || res_ready);
  assign send_group = group_state == GROUP_SEND;

  // Take the first and the last waiting single word in round-robin order, found side by side
  // rather than one after the other. The pointer moves past the first only, so a source between the
  // two is the first of a later round.
  always_comb begin
    upper       = single & above_last;
    lower       = single & ~above_last;
    first_pick  = |upper ? lowest(upper) : lowest(lower);
    last_pick   = |lower ? highest(lower) : highest(upper);
    second_pick = last_pick & ~first_pick;
    if (!load || send_group) begin
      first_pick  = '0;
      second_pick = '0;
    end
  end

  assign src_pop = first_pick | second_pick | group_pop;

  // group bookkeeping
  logic [IW-1:0] group_left, group_next;

  assign group_left = group_count - group_sent;
  assign group_next = group_sent == IW'(GROUP_WORDS - 1) ? '0 : group_sent + 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      group_state <= GROUP_IDLE;
      group_owner <= '0;
      group_above <= '0;
      group_count <= '0;
      group_sent  <= '0;
      above_last  <= '0;
    end else begin
      if (|first_pick) above_last <= above(first_pick);

      case (group_state)
        GROUP_IDLE: begin
          group_sent <= '0;
          if (group_take) begin
            group_state <= GROUP_GATHER;
            group_owner <= group_pick;
            group_above <= above(group_pick);
            group_count <= '0;
          end
        end

        GROUP_GATHER: begin
          if (|group_pop) begin
            group_count <= group_count + 1'b1;
            if (group_in.last || group_count == IW'(GROUP_WORDS - 1)) group_state <= GROUP_WRITE;
          end
        end

        GROUP_WRITE: group_state <= GROUP_SEND;

        default: begin
          if (load) begin
            group_sent <= group_sent + (group_left == IW'(1) ? IW'(1) : IW'(2));
            if (group_left <= IW'(2)) begin
              group_state <= GROUP_IDLE;
              group_owner <= '0;
              group_count <= '0;
            end
          end
        end
      endcase
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= '0;
    end else if (load) begin
      if (send_group) res_valid <= {group_left != IW'(1), 1'b1};
      else            res_valid <= {|second_pick, |first_pick};
    end
  end

  // The word registers load whenever the pair is free. Without a pick they hold no valid word.
  always_ff @(posedge clk) begin
    if (!res_valid[0] || res_ready) begin
      if (send_group) begin
        res_word[0] <= group_words[group_sent];
        res_word[1] <= group_words[group_next];
      end else begin
        res_word[0] <= select(first_pick, src_word);
        res_word[1] <= select(second_pick, src_word);
      end
    end
  end

endmodule
