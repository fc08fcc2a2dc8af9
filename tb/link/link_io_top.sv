// Link placement test on the real pins

module link_io_top
  import policer_pkg::*;
(
  input  logic        osc_25m,
  input  logic        rst_n,
  input  logic        rx_clk_p,
  input  logic [15:0] rx_data_p,
  output logic        tx_clk_p,
  output logic [7:0]  tx_data_p,
  output logic        irq_n
);

  logic core_clk, tx_eclk, tx_clk, por, core_rst, tx_rst;

  clock_reset u_clocks (
    .osc_25m            (osc_25m),
    .rst_n              (rst_n),
    .sdram_reset_request(1'b0),
    .tx_reset_request   (1'b0),
    .tx_clk             (tx_clk),
    .core_clk           (core_clk),
    .sdram_clk          (),
    .sdram_clk_shifted  (),
    .tx_eclk            (tx_eclk),
    .plls_locked        (),
    .por                (por),
    .core_rst           (core_rst),
    .core_rst_copy      (),
    .sdram_rst          (),
    .tx_rst             (tx_rst)
  );

  logic [1:0]    rd_valid;
  rx_fifo_word_t rd_word [2];
  logic [15:0]   tx_taken, tx_rx_accepted_seq, tx_result_ack, tx_drop_first, tx_drop_last;
  logic          tx_result_gap, tx_ack_update, tx_drop_valid, tx_drop_ready;
  logic [1:0]    tx_link_state, link_state;
  logic [15:0]   crc_errors, framing_errors, dropped_frames, duplicate_frames, error_storms;
  logic [15:0]   clock_losses, resent_frames;
  logic [7:0]    outstanding_frames;
  logic          res_ready;
  result_word_t  res_word [2];

  rx_link u_rx_link (
    .rx_clk_p          (rx_clk_p),
    .rx_data_p         (rx_data_p),
    .por               (por),
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .rd_valid          (rd_valid),
    .rd_word           (rd_word),
    .rd_pop            (rd_valid & {2{res_ready}}),
    .tx_clk            (tx_clk),
    .tx_taken          (tx_taken),
    .tx_rx_accepted_seq(tx_rx_accepted_seq),
    .tx_result_ack     (tx_result_ack),
    .tx_result_gap     (tx_result_gap),
    .tx_ack_update     (tx_ack_update),
    .tx_link_state     (tx_link_state),
    .tx_drop_valid     (tx_drop_valid),
    .tx_drop_ready     (tx_drop_ready),
    .tx_drop_first     (tx_drop_first),
    .tx_drop_last      (tx_drop_last),
    .retrain           (1'b0),
    .link_state        (link_state),
    .crc_errors        (crc_errors),
    .framing_errors    (framing_errors),
    .dropped_frames    (dropped_frames),
    .duplicate_frames  (duplicate_frames),
    .error_storms      (error_storms),
    .clock_losses      (clock_losses)
  );

  // every received word comes back as a result so no receive logic is trimmed
  always_ff @(posedge core_clk) begin
    res_word[0].data <= rd_word[0].word[63:32] ^ rd_word[0].word[31:0];
    res_word[0].last <= rd_word[0].cmd_first;
    res_word[1].data <= rd_word[1].word[63:32] ^ rd_word[1].word[31:0];
    res_word[1].last <= rd_word[1].cmd_second;
    irq_n         <= ^{link_state, crc_errors, framing_errors, dropped_frames, duplicate_frames,
                       error_storms, clock_losses, rd_word[0].cmd_second, rd_word[1].cmd_first};
  end

  tx_link u_tx_link (
    .tx_eclk           (tx_eclk),
    .por               (por),
    .tx_rst            (tx_rst),
    .tx_clk_p          (tx_clk_p),
    .tx_data_p         (tx_data_p),
    .core_clk          (core_clk),
    .res_valid         (rd_valid),
    .res_ready         (res_ready),
    .res_word          (res_word),
    .tx_clk            (tx_clk),
    .tx_taken          (tx_taken),
    .tx_rx_accepted_seq(tx_rx_accepted_seq),
    .tx_result_ack     (tx_result_ack),
    .tx_result_gap     (tx_result_gap),
    .tx_ack_update     (tx_ack_update),
    .tx_link_state     (tx_link_state),
    .tx_drop_valid     (tx_drop_valid),
    .tx_drop_ready     (tx_drop_ready),
    .tx_drop_first     (tx_drop_first),
    .tx_drop_last      (tx_drop_last),
    .resent_frames     (resent_frames),
    .outstanding_frames(outstanding_frames)
  );

endmodule
