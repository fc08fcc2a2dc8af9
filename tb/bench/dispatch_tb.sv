// Dispatcher against a per-lane reference

`timescale 1ns/1ps

module dispatch_tb;

  import policer_pkg::*;

  logic clk = 1'b0, rst = 1'b1;
  always #5 clk = ~clk;

  logic [1:0]       rd_valid, rd_pop;
  rx_fifo_word_t    rd_word [2];
  logic [LANES-1:0] lane_valid, lane_space, space_1, space_2;
  logic             empty;
  lane_op_t         lane_op [LANES];
  logic             err_valid, err_ready;
  result_word_t     err_word;

  dispatch u_dispatch (
    .clk(clk), .rst(rst), .rd_valid(rd_valid), .rd_word(rd_word), .rd_pop(rd_pop),
    .lane_valid(lane_valid), .empty(empty), .lane_space(lane_space), .lane_op(lane_op),
    .err_valid(err_valid), .err_ready(err_ready), .err_word(err_word)
  );

  int unsigned seed = 1;
  int          items = 20000;
  int          failures = 0;

  function automatic void check(input bit condition, input string message);
    if (!condition) begin
      failures++;
      if (failures <= 20) $display("dispatch_tb: ERROR at %0t ns: %s", $realtime, message);
    end
  endfunction

  // words of the receive FIFO, and what each lane and the error answer must see, in order
  rx_fifo_word_t fifo [$];
  lane_op_t      expect_lane [LANES][$];
  logic [23:0]   expect_error [$];
  int            lane_count [LANES];
  int            error_count, discard_count;

  function automatic lane_op_t reference_op(input logic [63:0] first, input logic [63:0] second,
                                            input bit is_command);
    descriptor_t   desc;
    command_t      cmd;
    command_data_t data;
    bucket_place_t place;
    lane_op_t      op;
    desc  = descriptor_t'(first);
    cmd   = command_t'(first);
    data  = command_data_t'(second);
    place = bucket_hash(desc.bucket);
    op        = '0;
    op.bucket = desc.bucket;
    op.set    = place.set;
    op.tag    = place.tag;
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

  // Build the word stream: descriptors, table commands, commands with a reserved opcode, first
  // words without their second and second words without their first. Buckets come from a small
  // pool half of the time, so that runs of operations share a lane.
  logic [22:0] pool [16];

  task automatic build_stream();
    logic [63:0]   first, second;
    logic [22:0]   bucket;
    logic [23:0]   tag;
    int            pick;
    bucket_place_t place;
    bit lone_first;
    lone_first = 1'b0;
    for (int i = 0; i < 16; i++) pool[i] = 23'($urandom);
    for (int n = 0; n < items; n++) begin
      bucket = ($urandom % 2) ? pool[$urandom % 16] : 23'($urandom);
      tag    = 24'(n);
      place  = bucket_hash(bucket);
      first  = {1'b0, tag, 2'($urandom), 14'($urandom), bucket};
      second = {$urandom, $urandom};
      pick   = $urandom % 100;

      // a lone second word after a lone first word would make a whole command, and the stream
      // ends on a descriptor so that a lone first word is always judged
      if ((lone_first && pick >= 98) || n == items - 1) pick = 0;
      lone_first = pick >= 95 && pick < 98;

      if (pick < 80) begin
        fifo.push_back('{cmd_second: 1'b0, cmd_first: 1'b0, word: first});
        expect_lane[place.lane].push_back(reference_op(first, second, 1'b0));
      end else if (pick < 92) begin
        first[38:37] = 2'($urandom % 2);
        fifo.push_back('{cmd_second: 1'b0, cmd_first: 1'b1, word: first});
        fifo.push_back('{cmd_second: 1'b1, cmd_first: 1'b0, word: second});
        expect_lane[place.lane].push_back(reference_op(first, second, 1'b1));
      end else if (pick < 95) begin
        first[38:37] = 2'(2 + $urandom % 2);
        fifo.push_back('{cmd_second: 1'b0, cmd_first: 1'b1, word: first});
        fifo.push_back('{cmd_second: 1'b1, cmd_first: 1'b0, word: second});
        expect_error.push_back(tag);
      end else if (pick < 98) begin
        fifo.push_back('{cmd_second: 1'b0, cmd_first: 1'b1, word: first});
        expect_error.push_back(tag);
      end else begin
        fifo.push_back('{cmd_second: 1'b1, cmd_first: 1'b0, word: second});
        discard_count++;
      end
    end
  endtask

  // Present the FIFO head, with words becoming readable in bursts. With no stalls every word is
  // readable and every output ready, which shows the dispatcher's own rate.
  int readable;

  always_comb begin
    rd_valid   = 2'b00;
    rd_word[0] = '0;
    rd_word[1] = '0;
    if (readable >= 1 && fifo.size() >= 1) begin
      rd_valid[0] = 1'b1;
      rd_word[0]  = fifo[0];
    end
    if (readable >= 2 && fifo.size() >= 2) begin
      rd_valid[1] = 1'b1;
      rd_word[1]  = fifo[1];
    end
  end

  int cycle;
  int stall_percent;
  int words;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      if (rd_pop[1] && !rd_pop[0]) check(0, "second word popped alone");
      if (rd_pop[0]) check(rd_valid[0], "pop of an empty head");
      if (rd_pop[1]) check(rd_valid[1], "pop of an empty second word");

      // take what the lanes and the error answer accept
      // A lane takes every valid operation, and the dispatcher may send one only two cycles after
      // the lane's space flag was set.
      for (int k = 0; k < LANES; k++) begin
        if (lane_valid[k]) check(space_2[k], $sformatf("lane %0d sent an operation without space", k));
        if (lane_valid[k]) begin
          if (expect_lane[k].size() == 0) begin
            check(0, $sformatf("lane %0d got an operation it should not", k));
          end else begin
            check(lane_op[k] == expect_lane[k][0],
                  $sformatf("lane %0d got tag %h, expected tag %h", k, lane_op[k].result_tag,
                            expect_lane[k][0].result_tag));
            void'(expect_lane[k].pop_front());
          end
          lane_count[k]++;
        end
      end
      if (err_valid && err_ready) begin
        if (expect_error.size() == 0) begin
          check(0, "an error answer without a malformed command");
        end else begin
          check(err_word.last && err_word.data[23:0] == expect_error[0],
                $sformatf("error answer %h, expected tag %h", err_word.data, expect_error[0]));
          void'(expect_error.pop_front());
        end
        error_count++;
      end

      // pop the FIFO model, then offer new readiness
      if (rd_pop[0]) void'(fifo.pop_front());
      if (rd_pop[1]) void'(fifo.pop_front());
    end
    space_1 <= lane_space;
    space_2 <= space_1;
    if (stall_percent == 0) begin
      readable   <= 2;
      lane_space <= '1;
      err_ready  <= 1'b1;
    end else begin
      readable   <= ($urandom % 100 < 10) ? 0 : 2;
      lane_space <= {$urandom} % 100 < stall_percent ? '0 : LANES'($urandom) | LANES'($urandom);
      err_ready  <= ($urandom % 100) < 70;
    end
  end

  initial begin
    int waited;
    bit drained;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("items=%d", items));
    stall_percent = 10;
    void'($value$plusargs("stall=%d", stall_percent));
    void'($urandom(seed));
    readable = 0;
    cycle    = 0;
    $display("dispatch_tb: seed %0d, %0d items, lanes stalled in %0d %% of cycles", seed, items,
             stall_percent);
    build_stream();
    words = fifo.size();
    repeat (4) @(posedge clk);
    rst <= 1'b0;

    // run until every expected operation has arrived
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      drained = fifo.size() == 0 && expect_error.size() == 0;
      for (int k = 0; k < LANES; k++) drained &= expect_lane[k].size() == 0;
      if (waited % 20000 == 0) $display("dispatch_tb: %0d cycles, %0d words left", waited, fifo.size());
    end while (!drained && waited < items * 20);
    repeat (20) @(posedge clk);

    check(drained, "operations left undelivered at the end");
    check(lane_valid == '0 && !err_valid, "an output still valid after the last operation");
    for (int k = 0; k < LANES; k++) $display("dispatch_tb: lane %0d took %0d operations", k, lane_count[k]);
    $display("dispatch_tb: %0d error answers, %0d lone second words dropped, %0d words in %0d cycles",
             error_count, discard_count, words, waited);
    if (failures == 0) $display("PASS dispatch_tb");
    else               $display("FAIL dispatch_tb (%0d errors)", failures);
    $finish;
  end

endmodule
