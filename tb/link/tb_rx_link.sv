// Receive link smoke bench

`timescale 1ps / 1ps

module tb_rx_link;
  import policer_pkg::*;
  import link_bench_pkg::*;

  // clocks, the forwarded clock is generated below
  logic core_clk = 1'b0;
  logic tx_clk   = 1'b0;
  logic por      = 1'b1;

  always #5556 core_clk = !core_clk;
  always #4000 tx_clk   = !tx_clk;

  logic          rx_clk_p = 1'b0;
  logic [15:0]   rx_data_p = '0;
  logic [1:0]    rd_valid, rd_pop;
  rx_fifo_word_t rd_word [2];
  logic [15:0]   tx_taken, tx_rx_accepted_seq, tx_result_ack, tx_drop_first, tx_drop_last;
  logic          tx_result_gap, tx_ack_update, tx_drop_valid, tx_drop_ready;
  logic [1:0]    tx_link_state, link_state;
  logic          retrain = 1'b0;
  logic [15:0]   crc_errors, framing_errors, dropped_frames, duplicate_frames, error_storms;
  logic [15:0]   clock_losses;
  logic          core_rst = 1'b0;

  // statistics events, not checked here
  logic          stat_clk, stat_training, stat_accepted;
  logic [2:0]    stat_type;
  logic [4:0]    stat_count;

  rx_link dut (.*);

  // DPU transmitter: one bit per pair on every edge of the forwarded clock
  int          skew_ps [16];
  logic [15:0] next_bits;
  event        bit_strobe;
  bit          clock_running = 1'b1;
  bit          training = 1'b1;
  int          train_index;
  logic [63:0] send_queue [$];
  real         drift_ppm = 0.0;

  function automatic logic [63:0] next_word();
    logic [63:0] word;
    if (training) begin
      word        = train_index == 0 ? TRAIN_MARK : TRAIN_FILL;
      train_index = (train_index + 1) % 8;
    end else if (send_queue.size() != 0) begin
      word = send_queue.pop_front();
    end else begin
      word = RX_IDLE;
    end
    return word;
  endfunction

  initial begin
    realtime     edge_time;
    logic [63:0] word;
    edge_time = 10000.0;
    forever begin
      if (!clock_running) begin
        #4000;
        edge_time = $realtime;
        continue;
      end
      word = next_word();
      for (int k = 0; k < 4; k++) begin
        edge_time += 2000.0 * (1.0 + drift_ppm * 1.0e-6);
        #(edge_time - $realtime);
        rx_clk_p = k[0] == 1'b0;
        for (int p = 0; p < 16; p++) next_bits[p] = word[4*p + 3 - k];
        -> bit_strobe;
      end
    end
  end

  // the drift sweeps +-200 ppm
  initial forever begin
    for (int i = -200; i < 200; i += 10) begin drift_ppm = i; #2_000_000; end
    for (int i = 200; i > -200; i -= 10) begin drift_ppm = i; #2_000_000; end
  end

  // each pair has its own skew and 120 ps of jitter, and three pairs lag by whole bits so the
  // bit slips and the cycle deskew have work to do
  for (genvar p = 0; p < 16; p++) begin : g_pair_driver
    initial begin
      automatic logic [15:0] sent = '0;
      automatic int          lag  = p == 3 ? 3 : p == 9 ? 6 : p == 12 ? 1 : 0;
      skew_ps[p] = 150 + (p * 457) % 900;
      forever begin
        @(bit_strobe);
        sent = {sent[14:0], next_bits[p]};
        begin
          automatic logic value   = sent[lag];
          automatic int   wait_ps = skew_ps[p] + int'($urandom_range(0, 120)) - 60;
          #(wait_ps);
          rx_data_p[p] = value;
        end
      end
    end
  end

  // frames
  int           errors;
  rx_fifo_word_t expected_words [$];
  logic [31:0]  expected_drops [$];

  function automatic void send_frame(input int ftype, input logic [15:0] seq, input int count,
                                     input bit accept, input bit bad_crc = 1'b0,
                                     input logic [15:0] ack = 16'hFFFF, input bit gap = 1'b0);
    logic [63:0]   header, payload, crc_word;
    logic [31:0]   state;
    rx_fifo_word_t expected;
    header = {SOF_MARK, 3'(ftype), 5'(count), seq, ack, gap, 15'd0};
    state  = crc_word64(32'hFFFF_FFFF, header);
    send_queue.push_back(header);
    for (int i = 0; i < count; i++) begin
      payload = {$urandom, $urandom};
      payload[63:56] = 8'h3C;
      state = crc_word64(state, payload);
      send_queue.push_back(payload);
      if (accept) begin
        expected.word       = payload;
        expected.cmd_first  = ftype == 1 && i % 2 == 0;
        expected.cmd_second = ftype == 1 && i % 2 == 1;
        expected_words.push_back(expected);
      end
    end
    crc_word = {state, ~state};
    if (bad_crc) crc_word[5] = !crc_word[5];
    send_queue.push_back(crc_word);
    for (int i = 0; i < int'($urandom_range(0, 2)); i++) send_queue.push_back(RX_IDLE);
  endfunction

  // core reader with random pops
  bit reader_on = 1'b1;
  int words_read;

  always_comb begin
    rd_pop = 2'b00;
    if (reader_on && rd_valid[0]) rd_pop = ($urandom_range(0, 3) != 0) ? 2'b01 : 2'b00;
    if (reader_on && rd_valid[1] && rd_pop[0] && $urandom_range(0, 1) != 0) rd_pop = 2'b11;
  end

  logic [1:0] pop_taken;

  always @(posedge core_clk) begin
    pop_taken = rd_pop & rd_valid;
    for (int i = 0; i < 2; i++) begin
      if (pop_taken[i]) begin
        words_read++;
        if (expected_words.size() == 0) begin
          $display("ERROR: unexpected word %h", rd_word[i]);
          errors++;
        end else begin
          automatic rx_fifo_word_t want = expected_words.pop_front();
          if (rd_word[i] !== want) begin
            $display("ERROR: word %0d is %h, expected %h", words_read, rd_word[i], want);
            errors++;
          end
        end
      end
    end
  end

  // drop reports
  initial tx_drop_ready = 1'b0;

  always @(negedge tx_clk) tx_drop_ready <= $urandom_range(0, 1) != 0;

  always @(posedge tx_clk) begin
    if (tx_drop_valid && tx_drop_ready) begin
      if (expected_drops.size() == 0) begin
        $display("ERROR: unexpected drop report %0d..%0d", tx_drop_first, tx_drop_last);
        errors++;
      end else begin
        automatic logic [31:0] want = expected_drops.pop_front();
        if ({tx_drop_first, tx_drop_last} !== want)
          begin
            $display("ERROR: drop report %0d..%0d, expected %0d..%0d", tx_drop_first, tx_drop_last,
                     want[31:16], want[15:0]);
            errors++;
          end
        else $display("%t drop report %0d..%0d", $time, tx_drop_first, tx_drop_last);
      end
    end
  end

  task automatic wait_ready(input string why);
    realtime start;
    start    = $realtime;
    training = 1'b1;
    while (tx_link_state != LINK_READY) begin
      #100_000;
      if ($realtime - start > 600_000_000.0) begin
        $display("ERROR: link not ready 600 us after %s", why);
        $display("FAIL tb_rx_link");
        $finish;
      end
    end
    $display("%t link ready after %s, %0.1f us", $time, why, ($realtime - start) / 1.0e6);
    $write("  taps");
    for (int p = 0; p < 16; p++) $write(" %0d", dut.u_train.centre[p]);
    $write("\n  cycle delays");
    for (int p = 0; p < 16; p++) $write(" %0d", dut.u_train.cycle_delay[p]);
    $write("\n");
    #2_000_000;
    training = 1'b0;
  endtask

  task automatic drain(input string why);
    realtime start;
    start = $realtime;
    while (send_queue.size() != 0 || expected_words.size() != 0 || expected_drops.size() != 0) begin
      #100_000;
      if ($realtime - start > 50_000_000.0) begin
        $display("ERROR: %s left %0d words to send, %0d expected words, %0d drop reports", why,
                 send_queue.size(), expected_words.size(), expected_drops.size());
        errors++;
        return;
      end
    end
    #1_000_000;
    $display("%t %s done, %0d words read", $time, why, words_read);
  endtask

  logic [15:0] seq;

  initial begin
    if (!crc_self_test()) begin
      $display("ERROR: bench CRC fails its check value");
      $display("FAIL tb_rx_link");
      $finish;
    end

    #200_000 por = 1'b0;
    wait_ready("power-on");

    // in-order frames of every length
    seq = 0;
    for (int i = 0; i < 20; i++) begin
      send_frame(0, seq, 1 + i % 16, 1'b1);
      seq++;
    end
    drain("in-order frames");

    // a bad CRC, then the next frame reports it
    send_frame(0, seq, 8, 1'b0, 1'b1);
    expected_drops.push_back({seq, seq});
    send_frame(0, seq + 16'd1, 8, 1'b1);
    seq += 2;
    drain("bad CRC");

    // a gap, then the missing frame arriving late as a duplicate
    send_frame(0, seq + 16'd1, 4, 1'b1);
    expected_drops.push_back({seq, seq});
    send_frame(0, seq, 4, 1'b0);
    send_frame(0, seq + 16'd2, 4, 1'b1);
    seq += 3;
    drain("gap and duplicate");

    // table commands and an ack-only frame
    send_frame(1, seq, 6, 1'b1);
    send_frame(2, seq + 16'd1, 0, 1'b1, 1'b0, 16'h1234, 1'b1);
    seq += 2;
    drain("commands and ack");
    if (tx_result_ack !== 16'h1234 || tx_result_gap !== 1'b1) begin
      $display("ERROR: ack %h gap %b at the transmitter", tx_result_ack, tx_result_gap);
      errors++;
    end

    // fill the FIFO with the reader stopped, the frames after 512 words are dropped
    reader_on = 1'b0;
    for (int i = 0; i < 40; i++) send_frame(0, seq + 16'(i), 16, i < 32);
    while (send_queue.size() != 0) #100_000;
    #2_000_000;
    reader_on = 1'b1;
    drain("full FIFO");
    expected_drops.push_back({seq + 16'd32, seq + 16'd39});
    send_frame(0, seq + 16'd40, 3, 1'b1);
    seq += 41;
    drain("drop after full FIFO");

    // lose the clock in mid-frame, accepted words stay in the FIFO
    reader_on = 1'b0;
    send_frame(0, seq, 10, 1'b1);
    while (send_queue.size() != 0) #100_000;
    #1_000_000;
    send_frame(0, seq + 16'd1, 16, 1'b0);
    #30_000;
    clock_running = 1'b0;
    send_queue.delete();
    #3_000_000;
    if (link_state !== LINK_DOWN) begin
      $display("ERROR: link state %0d with the clock stopped", link_state);
      errors++;
    end
    reader_on = 1'b1;
    #2_000_000;
    clock_running = 1'b1;
    wait_ready("clock loss");
    expected_drops.push_back({seq + 16'd1, seq + 16'd1});
    send_frame(0, seq + 16'd2, 5, 1'b1);
    seq += 3;
    drain("clock loss");

    // a CRC storm forces training
    for (int i = 0; i < 17; i++) send_frame(0, seq, 2, 1'b0, 1'b1);
    while (send_queue.size() != 0) #100_000;
    #1_000_000;
    if (tx_link_state == LINK_READY) begin
      $display("ERROR: link still ready after 17 CRC errors");
      errors++;
    end
    wait_ready("CRC storm");
    expected_drops.push_back({seq, seq});
    send_frame(0, seq + 16'd1, 16, 1'b1);
    seq += 2;
    drain("after storm");

    #2_000_000;
    $display("counters: crc %0d framing %0d dropped %0d duplicate %0d storms %0d losses %0d",
             crc_errors, framing_errors, dropped_frames, duplicate_frames, error_storms,
             clock_losses);
    if (crc_errors != 18 || dropped_frames != 8 || duplicate_frames != 1 || error_storms != 1
        || clock_losses != 1) begin
      $display("ERROR: counters differ from 18, 8, 1, 1, 1");
      errors++;
    end
    if (tx_rx_accepted_seq != seq - 16'd1) begin
      $display("ERROR: last accepted %0d, expected %0d", tx_rx_accepted_seq, seq - 16'd1);
      errors++;
    end
    if (errors == 0) $display("PASS tb_rx_link");
    else             $display("FAIL tb_rx_link (%0d errors)", errors);
    $finish;
  end

  initial begin
    #3_000_000_000;
    $display("ERROR: time-out");
    $display("FAIL tb_rx_link");
    $finish;
  end

endmodule
