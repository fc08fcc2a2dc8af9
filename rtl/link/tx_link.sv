// Transmit link

module tx_link
  import policer_pkg::*;
(
  input  logic         tx_eclk,
  input  logic         por,
  input  logic         tx_rst,

  // pins
  output logic         tx_clk_p,
  output logic [7:0]   tx_data_p,

  // results from the core, up to two words per core cycle, word 0 the older
  input  logic         core_clk,
  input  logic [1:0]   res_valid,
  output logic         res_ready,
  input  result_word_t res_word [2],

  // from the receive link, tx_clk domain
  output logic         tx_clk,
  input  logic [15:0]  tx_taken,
  input  logic [15:0]  tx_rx_accepted_seq,
  input  logic [15:0]  tx_result_ack,
  input  logic         tx_result_gap,
  input  logic         tx_ack_update,
  input  logic [1:0]   tx_link_state,
  input  logic         tx_drop_valid,
  output logic         tx_drop_ready,
  input  logic [15:0]  tx_drop_first,
  input  logic [15:0]  tx_drop_last,

  // statistics, tx_clk domain
  output logic [15:0]  resent_frames,
  output logic [7:0]   outstanding_frames,
  output logic         frame_first_sent,
  output logic         ack_timeout_resend
);

  logic        eclk_stop, divider_reset, clock_started;
  logic        clock_request, clock_reset, tx_rst_at_tx, rst;
  logic [31:0] line_word;

  // power-on reset for each clock of the link
  // The start sequence below must see power-on reset end on one core_clk edge in all its
  // registers. A release between edges could start the divider reset with the edge clock running.
  logic core_por, tx_por;

  reset_sync #(.STAGES(2)) u_core_por (.clk(core_clk), .rst_in(por), .rst_out(core_por));
  reset_sync #(.STAGES(2)) u_tx_por   (.clk(tx_clk),   .rst_in(por), .rst_out(tx_por));

  link_clock_start u_start (
    .clk          (core_clk),
    .por          (core_por),
    .hold         (1'b0),
    .eclk_stop    (eclk_stop),
    .divider_reset(divider_reset),
    .started      (clock_started)
  );

  tx_link_phy u_phy (
    .tx_eclk      (tx_eclk),
    .eclk_stop    (eclk_stop),
    .divider_reset(divider_reset),
    .oddr_reset   (clock_reset),
    .line_word    (line_word),
    .tx_clk       (tx_clk),
    .tx_clk_p     (tx_clk_p),
    .tx_data_p    (tx_data_p)
  );

  // The host reset comes through a synchroniser, so it starts on a clock edge and never cuts the
  // update of a pointer that outlives it. The gearboxes see only the start reset, so the clock
  // keeps running through a host reset.
  assign clock_request = por || !clock_started;

  reset_sync u_reset (.clk(tx_clk), .rst_in(clock_request), .rst_out(clock_reset));

  sync_bits #(.WIDTH(1)) u_tx_rst_sync (.clk(tx_clk), .d(tx_rst), .q(tx_rst_at_tx));

  always_ff @(posedge tx_clk or posedge clock_request) begin
    if (clock_request) rst <= 1'b1;
    else               rst <= clock_reset || tx_rst_at_tx;
  end

  // results cross to tx_clk
  // each word carries a flag for the start of a five-word group, decoded before the crossing
  logic         result_full, result_valid, result_pop, result_group_five;
  result_word_t result_head;
  logic [33:0]  marked [2];

  always_comb begin
    for (int w = 0; w < 2; w++) marked[w] = {res_word[w].data[31:28] == KIND_READ_DATA, res_word[w]};
  end

  logic         fifo_valid, fifo_pop, fifo_group_five;
  result_word_t fifo_head;
  logic [1:0][5:0] fifo_words;

  link_ebr_fifo #(.WIDTH($bits(result_word_t) + 1), .DEPTH_LOG2(9)) u_results (
    .wr_clk  (core_clk),
    .wr_por  (core_por),
    .wr_en   (res_valid),
    .wr_data (marked),
    .wr_full (result_full),
    .rd_clk  (tx_clk),
    .rd_por  (tx_por),
    .rd_rst  (rst),
    .rd_pop  (fifo_pop),
    .rd_valid(fifo_valid),
    .rd_data ({fifo_group_five, fifo_head}),
    .rd_words(fifo_words)
  );

  assign res_ready = !result_full;

  // The framer takes words from a two-word skid buffer, so its pop loads only these registers and
  // never reaches the read-ahead of the FIFO. The buffer is cleared only by power-on reset, because
  // the words in it have left the FIFO and a tx reset must not lose them. It takes nothing during a
  // tx reset.
  logic [1:0]   skid_valid;
  logic [33:0]  skid_word [2];
  logic         skid_room;

  assign fifo_pop          = skid_room && !rst;
  assign result_valid      = skid_valid[0];
  assign result_head       = skid_word[0][32:0];
  assign result_group_five = skid_word[0][33];

  always_ff @(posedge tx_clk or posedge tx_por) begin
    if (tx_por) begin
      skid_valid <= '0;
      skid_room  <= 1'b0;
    end else begin
      logic fill;
      fill = fifo_pop && fifo_valid;
      if (!skid_valid[0] || result_pop) begin
        skid_valid <= {1'b0, skid_valid[1] || fill};
        skid_room  <= 1'b1;
      end else if (fill) begin
        skid_valid <= 2'b11;
        skid_room  <= 1'b0;
      end
    end
  end

  always_ff @(posedge tx_clk) begin
    if (!skid_valid[0] || result_pop) skid_word[0] <= skid_valid[1] ? skid_word[1] : {fifo_group_five, fifo_head};
    if (fifo_pop && fifo_valid) skid_word[1] <= {fifo_group_five, fifo_head};
  end

  // Count the words in front of the framer, up to 32. The FIFO's count and the skid buffer's are
  // sampled on the same edge, so that a word moving between them is counted once.
  logic [1:0] skid_words;
  logic [6:0] waiting_words;
  logic [5:0] backlog;

  always_ff @(posedge tx_clk) skid_words <= 2'(skid_valid[0]) + 2'(skid_valid[1]);

  assign waiting_words = 7'(fifo_words[0]) + 7'(fifo_words[1]) + 7'(skid_words);

  always_ff @(posedge tx_clk) backlog <= waiting_words > 7'd32 ? 6'd32 : 6'(waiting_words);

  // register the receive link's header fields beside the framer
  logic [10:0] taken_q;
  logic [15:0] accepted_seq_q, result_ack_q;
  logic        result_gap_q, ack_update_q;
  logic [1:0]  link_state_q;

  always_ff @(posedge tx_clk or posedge tx_por) begin
    if (tx_por) begin
      taken_q        <= '0;
      accepted_seq_q <= 16'hFFFF;
      result_ack_q   <= 16'hFFFF;
      result_gap_q   <= 1'b0;
      ack_update_q   <= 1'b0;
      link_state_q   <= LINK_DOWN;
    end else begin
      taken_q        <= tx_taken[10:0];
      accepted_seq_q <= tx_rx_accepted_seq;
      result_ack_q   <= tx_result_ack;
      result_gap_q   <= tx_result_gap;
      ack_update_q   <= tx_ack_update;
      link_state_q   <= tx_link_state;
    end
  end

  tx_link_framer u_framer (
    .clk          (tx_clk),
    .rst          (rst),
    .por          (tx_por),
    .res_valid    (result_valid),
    .res_word     (result_head),
    .res_group    (result_group_five),
    .res_pop      (result_pop),
    .backlog      (backlog),
    .drop_valid   (tx_drop_valid),
    .drop_first   (tx_drop_first),
    .drop_last    (tx_drop_last),
    .drop_pop     (tx_drop_ready),
    .taken        (taken_q),
    .accepted_seq (accepted_seq_q),
    .result_ack   (result_ack_q),
    .result_gap   (result_gap_q),
    .ack_update   (ack_update_q),
    .link_state   (link_state_q),
    .line_word    (line_word),
    .resent_frames(resent_frames),
    .outstanding  (outstanding_frames),
    .frame_first_sent  (frame_first_sent),
    .ack_timeout_resend(ack_timeout_resend)
  );

endmodule
