// Receive link

module rx_link
  import policer_pkg::*;
  import link_pkg::*;
(
  // pins
  input  logic          rx_clk_p,
  input  logic [15:0]   rx_data_p,

  input  logic          por,

  // core side
  input  logic          core_clk,
  input  logic          core_rst,
  output logic [1:0]    rd_valid,
  output rx_fifo_word_t rd_word [2],
  input  logic [1:0]    rd_pop,

  // header fields and drop reports for the transmitter, tx_clk domain
  input  logic          tx_clk,
  output logic [15:0]   tx_taken,
  output logic [15:0]   tx_rx_accepted_seq,
  output logic [15:0]   tx_result_ack,
  output logic          tx_result_gap,
  output logic          tx_ack_update,
  output logic [1:0]    tx_link_state,
  output logic          tx_drop_valid,
  input  logic          tx_drop_ready,
  output logic [15:0]   tx_drop_first,
  output logic [15:0]   tx_drop_last,

  // host, core_clk domain
  input  logic          retrain,
  output logic [1:0]    link_state,
  output logic [15:0]   crc_errors,
  output logic [15:0]   framing_errors,
  output logic [15:0]   dropped_frames,
  output logic [15:0]   duplicate_frames,
  output logic [15:0]   error_storms,
  output logic [15:0]   clock_losses,

  // events for the statistics, rx_clk domain
  output logic          stat_clk,
  output logic          stat_training,
  output logic          stat_accepted,
  output logic [2:0]    stat_type,
  output logic [4:0]    stat_count
);

  logic        rx_clk;
  logic        rx_rst;
  logic [63:0] raw_word;
  logic        delay_loadn;
  logic [15:0] delay_move, alignwd;
  logic        eclk_stop, divider_reset, clock_started;

  rx_link_phy u_phy (
    .rx_clk_p     (rx_clk_p),
    .rx_data_p    (rx_data_p),
    .eclk_stop    (eclk_stop),
    .divider_reset(divider_reset),
    .iddr_reset   (rx_rst),
    .delay_loadn  (delay_loadn),
    .delay_move   (delay_move),
    .alignwd      (alignwd),
    .rx_clk       (rx_clk),
    .raw_word     (raw_word)
  );

  // power-on reset for each clock of the link
  // Each copy asserts with power-on reset and releases on its own clock, so that no register is
  // released between two edges of a running clock. The rx copy stays asserted while rx_clk is
  // stopped.
  logic core_por, tx_por, rx_por;

  reset_sync #(.STAGES(2)) u_core_por (.clk(core_clk), .rst_in(por), .rst_out(core_por));
  reset_sync #(.STAGES(2)) u_tx_por   (.clk(tx_clk),   .rst_in(por), .rst_out(tx_por));
  reset_sync #(.STAGES(2)) u_rx_por   (.clk(rx_clk),   .rst_in(por), .rst_out(rx_por));

  // rx_clk activity, seen from the core as a slow toggle
  logic [2:0] activity_divider;
  logic       activity_at_core, activity_seen;
  logic [6:0] quiet_cycles;
  logic [3:0] edges_seen;
  logic       clock_lost;

  always_ff @(posedge rx_clk or posedge rx_por) begin
    if (rx_por) activity_divider <= '0;
    else        activity_divider <= activity_divider + 1'b1;
  end

  sync_bits #(.WIDTH(1), .STAGES(3)) u_activity_sync (
    .clk(core_clk), .d(activity_divider[2]), .q(activity_at_core)
  );

  // lost after 1 us without a toggle, back after eight toggles in a row
  always_ff @(posedge core_clk or posedge core_por) begin
    if (core_por) begin
      activity_seen <= 1'b0;
      quiet_cycles  <= '0;
      edges_seen    <= '0;
      clock_lost    <= 1'b1;
      clock_losses  <= '0;
    end else begin
      activity_seen <= activity_at_core;
      if (activity_seen != activity_at_core) begin
        quiet_cycles <= '0;
        if (clock_lost) edges_seen <= edges_seen + 1'b1;
        if (clock_lost && edges_seen == 4'd7) clock_lost <= 1'b0;
      end else if (quiet_cycles != 7'(CORE_LOST_CYCLES)) begin
        quiet_cycles <= quiet_cycles + 1'b1;
      end else begin
        edges_seen <= '0;
        if (!clock_lost) clock_losses <= clock_losses + 1'b1;
        clock_lost <= 1'b1;
      end
    end
  end

  link_clock_start u_start (
    .clk          (core_clk),
    .por          (core_por),
    .hold         (clock_lost),
    .eclk_stop    (eclk_stop),
    .divider_reset(divider_reset),
    .started      (clock_started)
  );

  // retrain request held long enough to be seen by rx_clk
  logic [3:0] retrain_hold;
  logic       retrain_at_rx, down_at_rx, storm;
  logic       clock_down;

  always_ff @(posedge core_clk or posedge core_por) begin
    if (core_por)     retrain_hold <= '0;
    else if (retrain) retrain_hold <= '1;
    else if (retrain_hold != 0) retrain_hold <= retrain_hold - 1'b1;
  end

  always_ff @(posedge core_clk or posedge core_por) begin
    if (core_por) clock_down <= 1'b1;
    else          clock_down <= clock_lost || !clock_started;
  end

  sync_bits #(.WIDTH(1)) u_retrain_sync (.clk(rx_clk), .d(retrain_hold != 0), .q(retrain_at_rx));
  sync_bits #(.WIDTH(1)) u_down_sync    (.clk(rx_clk), .d(clock_down),        .q(down_at_rx));

  // set rx_rst at once on power-on reset only, and take a lost clock on rx_clk
  // The loss can be flagged after rx_clk has started again, and a set between its edges would
  // change the framer outputs inside the setup window of the registers that outlive this reset.
  // rx_por keeps rx_rst set until u_down_sync has flushed a value from before power-on reset.
  always_ff @(posedge rx_clk or posedge por) begin
    if (por) rx_rst <= 1'b1;
    else     rx_rst <= rx_por || down_at_rx || retrain_at_rx || storm;
  end

  // training
  logic [63:0] word;
  logic        ready;

  rx_link_train u_train (
    .clk        (rx_clk),
    .rst        (rx_rst),
    .raw_word   (raw_word),
    .delay_loadn(delay_loadn),
    .delay_move (delay_move),
    .alignwd    (alignwd),
    .word       (word),
    .ready      (ready)
  );

  // words taken by the core, seen from rx_clk
  logic [15:0]   even_taken_gray, odd_taken_gray;
  logic [15:0]   even_at_rx, odd_at_rx;
  logic [9:0]    even_rx_count, odd_rx_count, taken_at_rx;

  sync_bits #(.WIDTH(32)) u_taken_rx_sync (
    .clk(rx_clk), .d({even_taken_gray, odd_taken_gray}), .q({even_at_rx, odd_at_rx})
  );

  always_ff @(posedge rx_clk or posedge rx_por) begin
    if (rx_por) begin
      even_rx_count <= '0;
      odd_rx_count  <= '0;
      taken_at_rx   <= '0;
    end else begin
      even_rx_count <= 10'(ungray16(even_at_rx));
      odd_rx_count  <= 10'(ungray16(odd_at_rx));
      taken_at_rx   <= even_rx_count + odd_rx_count;
    end
  end

  // framing and acceptance
  logic          write_enable, commit_valid;
  logic [4:0]    commit_level, drop_level;
  logic [8:0]    write_address;
  rx_fifo_word_t write_data;
  logic [4:0]    commit_count;
  logic          drop_push;
  logic [31:0]   drop_range;
  logic          header_update;
  logic [15:0]   accepted_seq, result_ack;
  logic          result_gap;
  logic [15:0]   rx_crc_errors, rx_framing_errors, rx_dropped_frames, rx_duplicate_frames;
  logic [15:0]   rx_error_storms;

  rx_link_framer u_framer (
    .clk             (rx_clk),
    .rst             (rx_rst),
    .por             (rx_por),
    .line_word       (word),
    .line_ready      (ready),
    .taken_count     (taken_at_rx),
    .write_enable    (write_enable),
    .write_address   (write_address),
    .write_data      (write_data),
    .commit_valid    (commit_valid),
    .commit_count    (commit_count),
    .commit_level    (commit_level),
    .drop_valid      (drop_push),
    .drop_range      (drop_range),
    .drop_level      (drop_level),
    .header_update   (header_update),
    .accepted_seq    (accepted_seq),
    .result_ack      (result_ack),
    .result_gap      (result_gap),
    .crc_errors      (rx_crc_errors),
    .framing_errors  (rx_framing_errors),
    .dropped_frames  (rx_dropped_frames),
    .duplicate_frames(rx_duplicate_frames),
    .error_storms    (rx_error_storms),
    .storm           (storm),
    .accepted        (stat_accepted),
    .accepted_type   (stat_type),
    .accepted_count  (stat_count)
  );

  assign stat_clk      = rx_clk;
  assign stat_training = rx_rst;

  rx_link_fifo u_fifo (
    .rx_clk         (rx_clk),
    .rx_por         (rx_por),
    .write_enable   (write_enable),
    .write_address  (write_address),
    .write_data     (write_data),
    .commit_valid   (commit_valid),
    .commit_count   (commit_count),
    .commit_level   (commit_level),
    .core_clk       (core_clk),
    .core_por       (core_por),
    .core_rst       (core_rst),
    .rd_valid       (rd_valid),
    .rd_word        (rd_word),
    .rd_pop         (rd_pop),
    .even_taken_gray(even_taken_gray),
    .odd_taken_gray (odd_taken_gray)
  );

  // drop reports to the transmitter
  logic        drop_empty;
  logic [31:0] drop_head;

  logic drop_take;

  async_fifo #(.WIDTH(32), .DEPTH_LOG2(4)) u_drop (
    .wr_clk  (rx_clk),
    .wr_por  (rx_por),
    .wr_en   (drop_push),
    .wr_data (drop_range),
    .wr_full (),
    .wr_level(drop_level),
    .rd_clk  (tx_clk),
    .rd_por  (tx_por),
    .rd_en   (drop_take),
    .rd_data (drop_head),
    .rd_empty(drop_empty),
    .rd_level()
  );

  // a register at the output, so the transmitter sees a registered valid
  assign drop_take = !drop_empty && (!tx_drop_valid || tx_drop_ready);

  always_ff @(posedge tx_clk or posedge tx_por) begin
    if (tx_por) begin
      tx_drop_valid <= 1'b0;
    end else if (drop_take) begin
      tx_drop_valid <= 1'b1;
      tx_drop_first <= drop_head[31:16];
      tx_drop_last  <= drop_head[15:0];
    end else if (tx_drop_ready) begin
      tx_drop_valid <= 1'b0;
    end
  end

  // header fields to the transmitter
  link_mailbox #(.WIDTH(33), .INIT({16'hFFFF, 16'hFFFF, 1'b0})) u_header_mailbox (
    .src_clk   (rx_clk),
    .src_por   (rx_por),
    .src_send  (header_update),
    .src_data  ({accepted_seq, result_ack, result_gap}),
    .dst_clk   (tx_clk),
    .dst_por   (tx_por),
    .dst_data  ({tx_rx_accepted_seq, tx_result_ack, tx_result_gap}),
    .dst_update(tx_ack_update)
  );

  // taken count to the transmitter
  logic [15:0] even_at_tx, odd_at_tx, even_tx_count, odd_tx_count;

  sync_bits #(.WIDTH(32)) u_taken_tx_sync (
    .clk(tx_clk), .d({even_taken_gray, odd_taken_gray}), .q({even_at_tx, odd_at_tx})
  );

  always_ff @(posedge tx_clk or posedge tx_por) begin
    if (tx_por) begin
      even_tx_count <= '0;
      odd_tx_count  <= '0;
      tx_taken      <= '0;
    end else begin
      even_tx_count <= ungray16(even_at_tx);
      odd_tx_count  <= ungray16(odd_at_tx);
      tx_taken      <= even_tx_count + odd_tx_count;
    end
  end

  // link state, one synchronised bit from each side
  logic ready_at_tx, lost_at_tx, ready_at_core;

  sync_bits #(.WIDTH(2)) u_state_tx_sync (
    .clk(tx_clk), .d({ready, clock_down}), .q({ready_at_tx, lost_at_tx})
  );

  always_ff @(posedge tx_clk or posedge tx_por) begin
    if (tx_por)           tx_link_state <= LINK_DOWN;
    else if (lost_at_tx)  tx_link_state <= LINK_DOWN;
    else if (ready_at_tx) tx_link_state <= LINK_READY;
    else                  tx_link_state <= LINK_TRAINING;
  end

  sync_bits #(.WIDTH(1)) u_state_core_sync (.clk(core_clk), .d(ready), .q(ready_at_core));

  always_ff @(posedge core_clk or posedge core_por) begin
    if (core_por)           link_state <= LINK_DOWN;
    else if (clock_down)    link_state <= LINK_DOWN;
    else if (ready_at_core) link_state <= LINK_READY;
    else                    link_state <= LINK_TRAINING;
  end

  // statistics to the core
  logic status_tick;

  always_ff @(posedge rx_clk or posedge rx_por) begin
    if (rx_por) status_tick <= 1'b0;
    else        status_tick <= ~status_tick;
  end

  link_mailbox #(.WIDTH(80)) u_status_mailbox (
    .src_clk   (rx_clk),
    .src_por   (rx_por),
    .src_send  (status_tick),
    .src_data  ({rx_crc_errors, rx_framing_errors, rx_dropped_frames, rx_duplicate_frames,
                 rx_error_storms}),
    .dst_clk   (core_clk),
    .dst_por   (core_por),
    .dst_data  ({crc_errors, framing_errors, dropped_frames, duplicate_frames, error_storms}),
    .dst_update()
  );

endmodule
