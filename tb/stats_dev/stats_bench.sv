// Statistics unit bench

module stats_bench;
  import policer_pkg::*;

  localparam int COUNTERS   = 22;
  localparam int PEAKS      = 16;
  localparam int HISTORY    = 64;
  localparam int WINDOW     = 40;
  localparam int MAX_ERRORS = 20;

  // counter numbers, in address order
  localparam int RX_FRAMES = 0, RX_DESCRIPTORS = 1, RX_COMMANDS = 2, RX_RETRAINS = 7;
  localparam int LINK_FIRST = 3;
  localparam int TX_RESULTS = 10, TX_FRAMES = 11, TX_DROP_RANGES = 12, TX_RESENT_FRAMES = 13;
  localparam int TX_ACK_TIMEOUTS = 14, HITS = 15, TABLE_ERRORS = 20, DROPPED = 21;

  // link counts that reach the unit already in the core domain, in port order
  localparam int LINK_COUNTER [6] = '{3, 4, 5, 6, 9, 8};

  logic clk = 1'b0;
  logic rx_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic por = 1'b1;
  logic rst = 1'b0;

  logic [4:0]   lane_events [LANES];
  logic [7:0]   park_level [LANES];
  logic [4:0]   miss_level [LANES];
  logic [1:0]   res_valid = '0;
  logic         res_ready = 1'b0;
  result_word_t res_word [2];
  logic [15:0]  link_count [6];
  logic         rx_training = 1'b1;
  logic         rx_accepted = 1'b0;
  logic [2:0]   rx_accepted_type = '0;
  logic [4:0]   rx_accepted_count = '0;
  logic [15:0]  tx_resent_frames = '0;
  logic         tx_drop_taken = 1'b0;
  logic         tx_frame_sent = 1'b0;
  logic         tx_ack_timeout = 1'b0;
  logic         rd_en = 1'b0;
  logic [7:0]   rd_address = '0;
  logic         rd_done = 1'b0;
  logic [7:0]   rd_done_address = '0;
  logic         rd_valid;
  logic [63:0]  rd_data;

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_events[lane] = '0;
      park_level[lane]  = '0;
      miss_level[lane]  = '0;
    end
    res_word   = '{default: '0};
    link_count = '{default: '0};
  end

  statistics dut (
    .clk                (clk),
    .rst                (rst),
    .por                (por),
    .lane_events        (lane_events),
    .park_level         (park_level),
    .miss_level         (miss_level),
    .res_valid          (res_valid),
    .res_ready          (res_ready),
    .res_word           (res_word),
    .rx_crc_errors      (link_count[0]),
    .rx_framing_errors  (link_count[1]),
    .rx_dropped_frames  (link_count[2]),
    .rx_duplicate_frames(link_count[3]),
    .rx_error_storms    (link_count[4]),
    .rx_clock_losses    (link_count[5]),
    .rx_clk             (rx_clk),
    .rx_training        (rx_training),
    .rx_accepted        (rx_accepted),
    .rx_accepted_type   (rx_accepted_type),
    .rx_accepted_count  (rx_accepted_count),
    .tx_clk             (tx_clk),
    .tx_resent_frames   (tx_resent_frames),
    .tx_drop_taken      (tx_drop_taken),
    .tx_frame_sent      (tx_frame_sent),
    .tx_ack_timeout     (tx_ack_timeout),
    .rd_en              (rd_en),
    .rd_address         (rd_address),
    .rd_done            (rd_done),
    .rd_done_address    (rd_done_address),
    .rd_valid           (rd_valid),
    .rd_data            (rd_data)
  );

  // clocks, core 90 MHz, rx 125 MHz that can stop, tx 125 MHz slightly off
  logic rx_running = 1'b1;

  always #5556 clk = ~clk;
  always #3997 tx_clk = ~tx_clk;

  always begin
    #4000;
    if (rx_running) rx_clk = ~rx_clk;
  end

  // error reporting
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
    if (errors >= MAX_ERRORS) begin
      $display("stats_bench: FAIL, stopped after %0d errors", errors);
      $fatal(1);
    end
  endfunction

  // traffic settings, changed by the test steps
  int  lane_percent = 0;
  int  result_percent = 0;
  int  rx_percent = 0;
  int  tx_percent = 0;
  int  link_step = 0;
  int  link_percent = 0;
  bit  reads_on = 1'b0;
  bit  carry_reads = 1'b0;
  int  carry_step = 0;
  bit  levels_on = 1'b0;

  // reference counts
  longint unsigned model [COUNTERS];
  longint unsigned history [HISTORY][COUNTERS];
  longint unsigned last_read [COUNTERS];
  longint unsigned cycle = 0;

  initial begin
    model     = '{default: 0};
    last_read = '{default: 0};
    for (int h = 0; h < HISTORY; h++) history[h] = '{default: 0};
  end

  function automatic int slot(input longint unsigned at);
    return int'(at % longint'(HISTORY));
  endfunction

  function automatic int counter_of(input logic [7:0] address);
    if (address < 8'h14) return int'(address[4:1]);
    if (address >= 8'h20 && address < 8'h2A) return TX_RESULTS + int'(address[3:1]);
    if (address >= 8'h40 && address < 8'h4E) return HITS + int'(address[3:1]);
    return -1;
  endfunction

  function automatic int delay_of(input int counter);
    if (counter >= HITS || counter == TX_RESULTS) return 3;
    foreach (LINK_COUNTER[k]) if (LINK_COUNTER[k] == counter) return 1;
    return -1;
  endfunction

  // coverage of the cases the unit must get right
  int both_words_table = 0;
  int lanes_same_cycle = 0;
  int forwarded [3] = '{0, 0, 0};
  int restarts = 0;
  int done_with_read = 0;
  int carries = 0;
  int reads_checked = 0;
  int peaks_checked = 0;

  // occupancy model
  logic [7:0] level_previous [PEAKS];
  logic [7:0] peak_model [PEAKS];
  logic [7:0] since_model [PEAKS];
  bit         open_model [PEAKS];

  initial begin
    level_previous = '{default: '0};
    peak_model     = '{default: '0};
    since_model    = '{default: '0};
    open_model     = '{default: 1'b0};
  end

  function automatic logic [7:0] level_now(input int k);
    return k < LANES ? park_level[k] : 8'(miss_level[k - LANES]);
  endfunction

  // requests in flight
  typedef struct {
    longint unsigned cycle;
    logic [7:0]      address;
    logic [63:0]     peak;
  } request_t;

  request_t requests [$];
  bit       group_start = 1'b1;

  // core clock edge, the reference first and then the next inputs
  int  gap_left = 4;
  logic [7:0] words_out [$];
  bit         read_now;
  logic [7:0] read_address;
  int  since_read = 0;
  bit  manual_pending = 1'b0;
  logic [7:0] manual_address;
  logic [15:0] link_seen [6];

  initial link_seen = '{default: '0};

  always @(posedge clk) begin
    cycle++;

    // count the lane events and results taken at this edge
    if (!por) begin
      for (int kind = 0; kind < 5; kind++) begin
        int same;
        same = 0;
        for (int lane = 0; lane < LANES; lane++) same += int'(lane_events[lane][kind]);
        model[HITS + kind] += longint'(same);
        if (same > 1) lanes_same_cycle++;
      end

      begin
        int table_errors;
        table_errors = 0;
        if (rst) group_start = 1'b1;
        for (int w = 0; w < 2; w++) begin
          if (res_valid[w] && res_ready) begin
            logic [1:0] status;
            status = res_word[w].data[27:26];
            model[TX_RESULTS]++;
            if (group_start && status == 2'(ST_TABLE)) begin
              model[TABLE_ERRORS]++;
              table_errors++;
            end
            if (group_start && status == 2'(ST_DROPPED)) model[DROPPED]++;
            group_start = res_word[w].last;
          end
        end
        if (table_errors == 2) both_words_table++;
      end

      foreach (LINK_COUNTER[k]) begin
        model[LINK_COUNTER[k]] += longint'(16'(link_count[k] - link_seen[k]));
        link_seen[k] = link_count[k];
      end
    end

    // check an answer against the reference
    if (rd_valid) begin
      if (requests.size() == 0) begin
        fail("an answer without a request");
      end else begin
        request_t request;
        int counter;
        request = requests.pop_front();
        counter = counter_of(request.address);
        if (cycle != request.cycle + 3)
          fail($sformatf("read of 0x%02h answered after %0d cycles", request.address, cycle - request.cycle));
        if (counter < 0) begin
          if (rd_data !== request.peak)
            fail($sformatf("read of 0x%02h gave %0h, expected %0h", request.address, rd_data, request.peak));
          if (request.address[7:4] == 4'h6) peaks_checked++;
        end else begin
          int delay;
          longint unsigned newest, oldest, expected;
          delay  = delay_of(counter);
          newest = history[slot(request.cycle)][counter];
          oldest = history[slot(request.cycle - longint'(WINDOW))][counter];
          if (delay > 0) begin
            expected = history[slot(request.cycle - longint'(delay))][counter];
            if (rd_data !== expected)
              fail($sformatf("counter %0d read at cycle %0d gave %0d, expected %0d", counter, request.cycle,
                             rd_data, expected));
          end else if (rd_data > newest || rd_data < oldest) begin
            fail($sformatf("counter %0d read at cycle %0d gave %0d, outside %0d to %0d", counter,
                           request.cycle, rd_data, oldest, newest));
          end
          if (rd_data < last_read[counter])
            fail($sformatf("counter %0d went back from %0d to %0d", counter, last_read[counter], rd_data));
          if (rd_data[63:32] > last_read[counter][63:32]) carries++;
          last_read[counter] = rd_data;
          reads_checked++;
        end
      end
    end

    // follow the peaks as they stand before this edge
    for (int k = 0; k < PEAKS; k++) begin
      if (level_previous[k] > peak_model[k])  peak_model[k] = level_previous[k];
      if (level_previous[k] > since_model[k]) since_model[k] = level_previous[k];
    end

    // a restart applies before a read in the same cycle
    if (rd_done && rd_done_address[7:4] == 4'h6 && open_model[rd_done_address[3:0]]) begin
      peak_model[rd_done_address[3:0]] = since_model[rd_done_address[3:0]];
      open_model[rd_done_address[3:0]] = 1'b0;
      restarts++;
      if (rd_en) done_with_read++;
    end

    if (rd_en) begin
      request_t request;
      request.cycle   = cycle;
      request.address = rd_address;
      request.peak    = '0;
      if (rd_address[7:4] == 4'h6) begin
        request.peak                   = 64'(peak_model[rd_address[3:0]]);
        open_model[rd_address[3:0]]  = 1'b1;
        since_model[rd_address[3:0]] = level_previous[rd_address[3:0]];
      end
      requests.push_back(request);
    end

    for (int k = 0; k < PEAKS; k++) level_previous[k] = level_now(k);

    // record what a read issued at this edge may see
    history[slot(cycle)] = model;

    // forwarding seen inside the unit
    for (int f = 0; f < 3; f++) if (dut.forward_2[f] && dut.op2.valid) forwarded[f]++;

    // next lane events and levels
    for (int lane = 0; lane < LANES; lane++) begin
      for (int kind = 0; kind < 5; kind++)
        lane_events[lane][kind] <= $urandom_range(99) < lane_percent;
      if (levels_on && $urandom_range(3) == 0) begin
        park_level[lane] <= ($urandom_range(1) != 0 ? park_level[lane] + 1'b1 : park_level[lane] - 1'b1) & 8'h7F;
        miss_level[lane] <= 5'($urandom_range(16));
      end
    end

    // next results, with random group ends and statuses
    res_ready <= $urandom_range(99) < 90;
    res_valid <= $urandom_range(99) < result_percent ? 2'b11 : 2'($urandom_range(99) < result_percent);
    for (int w = 0; w < 2; w++) begin
      result_word_t word;
      word.data = $urandom;
      word.last = $urandom_range(4) != 0;
      res_word[w] <= word;
    end

    // next link counts
    for (int k = 0; k < 6; k++)
      if ($urandom_range(99) < link_percent) link_count[k] <= link_count[k] + 16'($urandom_range(link_step));
    if (carry_step != 0) link_count[0] <= link_count[0] + 16'(carry_step);

    // next read, never two in consecutive cycles
    rd_en   <= 1'b0;
    rd_done <= 1'b0;
    since_read++;
    read_now = 1'b0;
    if (manual_pending && since_read > 6) begin
      read_now       = 1'b1;
      read_address   = manual_address;
      manual_pending = 1'b0;
    end else if (reads_on) begin
      gap_left--;
      if (gap_left == 0) begin
        int pick;
        pick = $urandom_range(99);
        read_now = 1'b1;
        if (carry_reads)                      read_address = 8'h06 | 8'($urandom_range(1));
        else if (pick < 35 && !rd_address[7]) read_address = rd_address;
        else if (pick < 75)                   read_address = random_counter_address();
        else if (pick < 92)                   read_address = 8'h60 | 8'($urandom_range(15));
        else                                  read_address = 8'($urandom_range(255));
        case (carry_reads ? 0 : $urandom_range(3))
          0, 1:    gap_left = 2;
          2:       gap_left = $urandom_range(3, 5);
          default: gap_left = $urandom_range(6, 20);
        endcase
      end
    end

    // Each word read is reported sent some cycles later, in order, or never. As in the register
    // port, at most two words are in flight, so the oldest is settled before a third is read.
    if (words_out.size() != 0 && ($urandom_range(99) < 30 || (read_now && words_out.size() == 2))) begin
      rd_done_address <= words_out.pop_front();
      rd_done         <= $urandom_range(99) < 80;
    end
    if (read_now) begin
      rd_en      <= 1'b1;
      rd_address <= read_address;
      words_out.push_back(read_address);
      since_read = 0;
    end
  end

  function automatic logic [7:0] random_counter_address();
    int counter = $urandom_range(COUNTERS - 1);
    logic [7:0] base;
    if (counter < TX_RESULTS)   base = 8'(2 * counter);
    else if (counter < HITS)    base = 8'h20 + 8'(2 * (counter - TX_RESULTS));
    else                        base = 8'h40 + 8'(2 * (counter - HITS));
    return base | 8'($urandom_range(1));
  endfunction

  // receive events
  bit training_seen = 1'b1;

  always @(posedge rx_clk) begin
    if (!por) begin
      if (rx_accepted) begin
        model[RX_FRAMES]++;
        if (rx_accepted_type == 3'(RXF_DESC)) model[RX_DESCRIPTORS] += longint'(rx_accepted_count);
        if (rx_accepted_type == 3'(RXF_CMD))  model[RX_COMMANDS] += longint'(rx_accepted_count[4:1]);
      end
      if (training_seen && !rx_training) model[RX_RETRAINS]++;
      training_seen = rx_training;
    end

    rx_accepted       <= $urandom_range(99) < rx_percent;
    rx_accepted_type  <= 3'($urandom_range(2));
    rx_accepted_count <= 5'($urandom_range(16));
    if (rx_percent > 0 && $urandom_range(199) == 0) rx_training <= !rx_training;
  end

  // result link events
  always @(posedge tx_clk) begin
    if (!por) begin
      if (tx_frame_sent)  model[TX_FRAMES]++;
      if (tx_drop_taken)  model[TX_DROP_RANGES]++;
      if (tx_ack_timeout) model[TX_ACK_TIMEOUTS]++;
    end

    tx_frame_sent  <= $urandom_range(99) < tx_percent;
    tx_drop_taken  <= $urandom_range(99) < tx_percent;
    tx_ack_timeout <= $urandom_range(99) < tx_percent / 4;
    if ($urandom_range(99) < tx_percent) begin
      tx_resent_frames <= tx_resent_frames + 1'b1;
      model[TX_RESENT_FRAMES]++;
    end
  end

  // test steps
  task automatic run_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic quiet();
    lane_percent   = 0;
    result_percent = 0;
    rx_percent     = 0;
    tx_percent     = 0;
    link_percent   = 0;
    run_cycles(200);
  endtask

  // read every counter and peak after the traffic has stopped, and compare exactly
  task automatic check_all(input string step);
    int errors_before = errors;
    reads_on = 1'b0;
    run_cycles(20);
    for (int counter = 0; counter < COUNTERS; counter++) begin
      logic [7:0] address;
      if (counter < TX_RESULTS)   address = 8'(2 * counter);
      else if (counter < HITS)    address = 8'h20 + 8'(2 * (counter - TX_RESULTS));
      else                        address = 8'h40 + 8'(2 * (counter - HITS));
      manual_address = address;
      manual_pending = 1'b1;
      while (manual_pending) @(posedge clk);
      run_cycles(5);
      if (last_read[counter] != model[counter])
        fail($sformatf("%s: counter %0d reads %0d, expected %0d", step, counter, last_read[counter],
                       model[counter]));
    end
    if (errors == errors_before) $display("stats_bench: %s, every counter exact", step);
    else                         $display("stats_bench: %s, counters differ from the reference", step);
  endtask

  task automatic traffic(input int cycles);
    for (int part = 0; part < cycles / 2000; part++) begin
      case (part % 5)
        0: begin lane_percent = 100; result_percent = 100; rx_percent = 60; tx_percent = 50; end
        1: begin lane_percent = 0;   result_percent = 0;   rx_percent = 0;  tx_percent = 0;  end
        2: begin lane_percent = 30;  result_percent = 50;  rx_percent = 20; tx_percent = 10; end
        3: begin lane_percent = 70;  result_percent = 90;  rx_percent = 90; tx_percent = 90; end
        default: begin lane_percent = 5; result_percent = 10; rx_percent = 5; tx_percent = 5; end
      endcase
      link_percent = 20;
      link_step    = 3;
      run_cycles(2000);
    end
  endtask

  // stop the receive clock for a while, with the last events already counted there
  task automatic lose_rx_clock(input int cycles);
    int saved = rx_percent;
    rx_percent = 0;
    run_cycles(20);
    rx_running = 1'b0;
    run_cycles(cycles);
    rx_running = 1'b1;
    rx_percent = saved;
  endtask

  // assert power-on reset again, which must clear every counter although the RAM keeps its words
  task automatic power_on_again();
    quiet();
    reads_on = 1'b0;
    run_cycles(20);
    levels_on = 1'b0;
    @(negedge clk);
    por              = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      park_level[lane] = '0;
      miss_level[lane] = '0;
    end
    link_count       = '{default: '0};
    link_seen        = '{default: '0};
    tx_resent_frames = '0;
    rx_training      = 1'b1;
    training_seen    = 1'b1;
    group_start      = 1'b1;
    model            = '{default: 0};
    last_read        = '{default: 0};
    open_model       = '{default: 1'b0};
    words_out.delete();
    run_cycles(20);
    @(negedge clk);
    por        = 1'b0;
    peak_model = '{default: '0};
    run_cycles(20);
    levels_on = 1'b1;
    reads_on  = 1'b1;
  endtask

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("stats_bench: seed %0d", seed);

    run_cycles(20);
    @(negedge clk) por = 1'b0;
    run_cycles(20);
    levels_on = 1'b1;
    reads_on  = 1'b1;

    $display("stats_bench: random traffic with reads");
    traffic(30000);
    lose_rx_clock(500);
    traffic(20000);
    @(negedge clk) rst = 1'b1;
    run_cycles(16);
    @(negedge clk) rst = 1'b0;
    traffic(10000);
    quiet();
    check_all("after random traffic");

    $display("stats_bench: link counts across the 32-bit carry");
    // Reads of this counter every other cycle flush it that often, so a step of 20,000 per cycle
    // stays far below the 16-bit range of the running count.
    reads_on    = 1'b1;
    carry_reads = 1'b1;
    run_cycles(50);
    carry_step  = 20000;
    while (model[LINK_FIRST] < (64'd1 << 32) + 64'd2_000_000) run_cycles(1000);
    carry_step  = 0;
    carry_reads = 1'b0;
    quiet();
    check_all("after the carry");

    $display("stats_bench: power-on reset with the RAM full of old counts");
    power_on_again();
    traffic(10000);
    quiet();
    check_all("after the second power-on");

    $display("stats_bench: %0d counter reads and %0d peak reads checked", reads_checked, peaks_checked);
    $display("stats_bench: forwarded from the three stages %0d, %0d, %0d", forwarded[0], forwarded[1],
             forwarded[2]);
    $display("stats_bench: several lanes on one counter in %0d cycles, two table errors in %0d cycles",
             lanes_same_cycle, both_words_table);
    $display("stats_bench: %0d peak restarts, %0d with the next read, %0d carries into the high word",
             restarts, done_with_read, carries);

    // every case must have been seen, or the run proves nothing about it
    foreach (forwarded[f])
      if (forwarded[f] < 10) fail($sformatf("forwarding from stage %0d seen %0d times", f, forwarded[f]));
    if (lanes_same_cycle < 100) fail("too few cycles with several lane events on one counter");
    if (both_words_table < 10) fail("too few cycles with two table errors");
    if (restarts < 100 || done_with_read < 10) fail("too few peak restarts");
    if (carries < 1) fail("no carry into the high word seen");
    if (peaks_checked < 100) fail("too few peak reads");

    if (errors != 0) begin
      $display("stats_bench: FAIL, %0d errors", errors);
      $fatal(1);
    end
    $display("stats_bench: PASS");
    $finish;
  end

endmodule
