// Statistics counters

module statistics
  import policer_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         por,

  // lanes
  input  logic [4:0]   lane_events [LANES],
  input  logic [7:0]   park_level [LANES],
  input  logic [4:0]   miss_level [LANES],

  // results handed to the result link
  input  logic [1:0]   res_valid,
  input  logic         res_ready,
  input  result_word_t res_word [2],

  // receive link counts, already in the core domain
  input  logic [15:0]  rx_crc_errors,
  input  logic [15:0]  rx_framing_errors,
  input  logic [15:0]  rx_dropped_frames,
  input  logic [15:0]  rx_duplicate_frames,
  input  logic [15:0]  rx_error_storms,
  input  logic [15:0]  rx_clock_losses,

  // receive link events, rx_clk domain
  input  logic         rx_clk,
  input  logic         rx_training,
  input  logic         rx_accepted,
  input  logic [2:0]   rx_accepted_type,
  input  logic [4:0]   rx_accepted_count,

  // result link events, tx_clk domain
  input  logic         tx_clk,
  input  logic [15:0]  tx_resent_frames,
  input  logic         tx_drop_taken,
  input  logic         tx_frame_sent,
  input  logic         tx_ack_timeout,

  // host reads
  input  logic         rd_en,
  input  logic [7:0]   rd_address,
  input  logic         rd_done,
  input  logic [7:0]   rd_done_address,
  output logic         rd_valid,
  output logic [63:0]  rd_data
);

  typedef enum logic [4:0] {
    RX_FRAMES,
    RX_DESCRIPTORS,
    RX_COMMANDS,
    RX_CRC_ERRORS,
    RX_FRAMING_ERRORS,
    RX_NO_ROOM,
    RX_DUPLICATES,
    RX_RETRAINS,
    RX_CLOCK_LOSSES,
    RX_ERROR_STORMS,
    TX_RESULTS,
    TX_FRAMES,
    TX_DROP_RANGES,
    TX_RESENT_FRAMES,
    TX_ACK_TIMEOUTS,
    HITS,
    MISSES,
    PARKED,
    ECC_CORRECTED,
    ECC_UNCORRECTABLE,
    TABLE_ERRORS,
    DROPPED
  } counter_e;

  localparam int COUNTERS = int'(DROPPED) + 1;

  // power-on reset for each clock
  // The rx copy asserts at once and stays asserted while rx_clk is stopped. The mailboxes take a
  // core copy of their own, because they clear their registers asynchronously and the counters
  // below clear theirs on the clock.
  logic core_por, mailbox_por, rx_por, tx_por;

  reset_sync u_core_por (.clk(clk), .rst_in(por), .rst_out(core_por));
  reset_sync #(.STAGES(2)) u_mailbox_por (.clk(clk),    .rst_in(por), .rst_out(mailbox_por));
  reset_sync #(.STAGES(2)) u_rx_por      (.clk(rx_clk), .rst_in(por), .rst_out(rx_por));
  reset_sync #(.STAGES(2)) u_tx_por      (.clk(tx_clk), .rst_in(por), .rst_out(tx_por));

  // count receive events
  logic        training_q, training_prev, accepted_q;
  logic [2:0]  accepted_type_q;
  logic [4:0]  accepted_count_q;
  logic [15:0] rx_frames, rx_descriptors, rx_commands, rx_retrains;

  always_ff @(posedge rx_clk or posedge rx_por) begin
    if (rx_por) begin
      training_q       <= 1'b1;
      training_prev    <= 1'b1;
      accepted_q       <= 1'b0;
      accepted_type_q  <= '0;
      accepted_count_q <= '0;
      rx_frames        <= '0;
      rx_descriptors   <= '0;
      rx_commands      <= '0;
      rx_retrains      <= '0;
    end else begin
      training_q       <= rx_training;
      training_prev    <= training_q;
      accepted_q       <= rx_accepted;
      accepted_type_q  <= rx_accepted_type;
      accepted_count_q <= rx_accepted_count;

      if (training_prev && !training_q) rx_retrains <= rx_retrains + 1'b1;

      if (accepted_q) begin
        rx_frames <= rx_frames + 1'b1;
        if (accepted_type_q == 3'(RXF_DESC)) rx_descriptors <= rx_descriptors + 16'(accepted_count_q);
        if (accepted_type_q == 3'(RXF_CMD))  rx_commands <= rx_commands + 16'(accepted_count_q[4:1]);
      end
    end
  end

  logic [63:0] rx_counts;

  link_mailbox #(.WIDTH(64)) u_rx_mailbox (
    .src_clk   (rx_clk),
    .src_por   (rx_por),
    .src_send  (1'b1),
    .src_data  ({rx_frames, rx_descriptors, rx_commands, rx_retrains}),
    .dst_clk   (clk),
    .dst_por   (mailbox_por),
    .dst_data  (rx_counts),
    .dst_update()
  );

  // count result link events
  logic        drop_q, sent_q, timeout_q;
  logic [15:0] tx_frames, tx_drop_ranges, tx_ack_timeouts;

  always_ff @(posedge tx_clk or posedge tx_por) begin
    if (tx_por) begin
      drop_q          <= 1'b0;
      sent_q          <= 1'b0;
      timeout_q       <= 1'b0;
      tx_frames       <= '0;
      tx_drop_ranges  <= '0;
      tx_ack_timeouts <= '0;
    end else begin
      drop_q    <= tx_drop_taken;
      sent_q    <= tx_frame_sent;
      timeout_q <= tx_ack_timeout;
      if (sent_q)    tx_frames <= tx_frames + 1'b1;
      if (drop_q)    tx_drop_ranges <= tx_drop_ranges + 1'b1;
      if (timeout_q) tx_ack_timeouts <= tx_ack_timeouts + 1'b1;
    end
  end

  logic [63:0] tx_counts;

  link_mailbox #(.WIDTH(64)) u_tx_mailbox (
    .src_clk   (tx_clk),
    .src_por   (tx_por),
    .src_send  (1'b1),
    .src_data  ({tx_frames, tx_drop_ranges, tx_resent_frames, tx_ack_timeouts}),
    .dst_clk   (clk),
    .dst_por   (mailbox_por),
    .dst_data  (tx_counts),
    .dst_update()
  );

  // register the core inputs
  logic [4:0]   events_q [LANES];
  logic [7:0]   park_q [LANES];
  logic [4:0]   miss_q [LANES];
  logic [1:0]   taken_q;
  result_word_t word_q [2];
  logic [15:0]  link_q [6];

  always_ff @(posedge clk) begin
    if (core_por) begin
      events_q <= '{default: '0};
      taken_q  <= '0;
    end else begin
      events_q <= lane_events;
      taken_q  <= res_valid & {2{res_ready}};
    end
    park_q         <= park_level;
    miss_q         <= miss_level;
    word_q         <= res_word;
    link_q         <= '{rx_crc_errors, rx_framing_errors, rx_dropped_frames, rx_duplicate_frames,
                        rx_error_storms, rx_clock_losses};
  end

  // add up the lane events of each kind
  logic [3:0] lane_sum [5];
  logic [3:0] lane_sum_q [5];

  always_comb begin
    for (int kind = 0; kind < 5; kind++) begin
      lane_sum[kind] = '0;
      for (int lane = 0; lane < LANES; lane++) lane_sum[kind] += 4'(events_q[lane][kind]);
    end
  end

  // classify the result words
  // Only the first word of a group carries a status. The data words of a table read do not.
  logic       group_start;
  logic [1:0] word_start, word_table, word_dropped;
  logic [1:0] results_q, table_q, dropped_q;
  result_t    word_result [2];

  always_comb begin
    word_start[0] = group_start;
    word_start[1] = taken_q[0] ? word_q[0].last : group_start;
    for (int w = 0; w < 2; w++) begin
      word_result[w]  = result_t'(word_q[w].data);
      word_table[w]   = taken_q[w] && word_start[w] && word_result[w].status == ST_TABLE;
      word_dropped[w] = taken_q[w] && word_start[w] && word_result[w].status == ST_DROPPED;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || core_por)  group_start <= 1'b1;
    else if (taken_q[1])  group_start <= word_q[1].last;
    else if (taken_q[0])  group_start <= word_q[0].last;
  end

  always_ff @(posedge clk) begin
    lane_sum_q <= lane_sum;
    results_q  <= 2'(taken_q[0]) + 2'(taken_q[1]);
    table_q    <= 2'(word_table[0]) + 2'(word_table[1]);
    dropped_q  <= 2'(word_dropped[0]) + 2'(word_dropped[1]);
  end

  // count core events
  logic [15:0] local_count [8];

  always_ff @(posedge clk) begin
    if (core_por) begin
      local_count <= '{default: '0};
    end else begin
      for (int kind = 0; kind < 5; kind++)
        local_count[kind] <= local_count[kind] + 16'(lane_sum_q[kind]);
      local_count[5] <= local_count[5] + 16'(results_q);
      local_count[6] <= local_count[6] + 16'(table_q);
      local_count[7] <= local_count[7] + 16'(dropped_q);
    end
  end

  // gather the running counts
  // Every source is a 16-bit running count. A flush of each counter at least every 44 cycles keeps
  // its gain between flushes far below 2^16.
  logic [15:0] running [COUNTERS];

  always_comb begin
    running[RX_FRAMES]         = rx_counts[63:48];
    running[RX_DESCRIPTORS]    = rx_counts[47:32];
    running[RX_COMMANDS]       = rx_counts[31:16];
    running[RX_RETRAINS]       = rx_counts[15:0];
    running[RX_CRC_ERRORS]     = link_q[0];
    running[RX_FRAMING_ERRORS] = link_q[1];
    running[RX_NO_ROOM]        = link_q[2];
    running[RX_DUPLICATES]     = link_q[3];
    running[RX_ERROR_STORMS]   = link_q[4];
    running[RX_CLOCK_LOSSES]   = link_q[5];
    running[TX_FRAMES]         = tx_counts[63:48];
    running[TX_DROP_RANGES]    = tx_counts[47:32];
    running[TX_RESENT_FRAMES]  = tx_counts[31:16];
    running[TX_ACK_TIMEOUTS]   = tx_counts[15:0];
    running[HITS]              = local_count[0];
    running[MISSES]            = local_count[1];
    running[PARKED]            = local_count[2];
    running[ECC_CORRECTED]     = local_count[3];
    running[ECC_UNCORRECTABLE] = local_count[4];
    running[TX_RESULTS]        = local_count[5];
    running[TABLE_ERRORS]      = local_count[6];
    running[DROPPED]           = local_count[7];
  end

  // decode the host address
  logic       read_counter;
  logic [4:0] read_index;

  always_comb begin
    read_counter = 1'b1;
    if (rd_address < 8'h14)
      read_index = 5'(rd_address[4:1]);
    else if (rd_address >= 8'h20 && rd_address < 8'h2A)
      read_index = 5'(TX_RESULTS) + 5'(rd_address[3:1]);
    else if (rd_address >= 8'h40 && rd_address < 8'h4E)
      read_index = 5'(HITS) + 5'(rd_address[3:1]);
    else begin
      read_counter = 1'b0;
      read_index   = '0;
    end
  end

  // track occupancy peaks, lanes 0 to 7 parked, 8 to 15 in the miss table
  // A peak restarts only when the host reports that the word read from it has been sent in full,
  // because the port also fetches words ahead that may never be sent. Each register keeps a second
  // maximum from its last read on, and the restart loads it, so nothing seen in between is lost.
  logic       peak_read, done_peak;
  logic [7:0] peak [16];

  assign peak_read = rd_en && rd_address[7:4] == 4'h6;
  assign done_peak = rd_done && rd_done_address[7:4] == 4'h6;

  for (genvar k = 0; k < 16; k++) begin : g_peak
    localparam int WIDTH = k < LANES ? 8 : 5;

    logic [WIDTH-1:0] level, highest, since, since_top;
    logic             open, reading, restart;

    assign level     = k < LANES ? WIDTH'(park_q[k % LANES]) : WIDTH'(miss_q[k % LANES]);
    assign reading   = peak_read && rd_address[3:0] == 4'(k);
    assign restart   = done_peak && rd_done_address[3:0] == 4'(k) && open;
    assign since_top = level > since ? level : since;
    assign peak[k]   = 8'(highest);

    always_ff @(posedge clk) begin
      if (core_por) begin
        highest <= '0;
        open    <= 1'b0;
      end else begin
        if (restart)               highest <= since_top;
        else if (level > highest)  highest <= level;
        if (reading)               open <= 1'b1;
        else if (restart)          open <= 1'b0;
      end
      since <= reading ? level : since_top;
    end
  end

  // choose the counter to flush
  // A host read of a counter is a flush that also answers, and it takes the slot of the scan. The
  // scan only keeps the running counts from wrapping.
  typedef struct packed {
    logic       valid;
    logic [4:0] index;
    logic       answer;
    logic       counter;
  } op_t;

  op_t         op0, op1, op2, op3;
  logic        op4_valid;
  logic [4:0]  op4_index;
  logic [4:0]  scan;
  logic [15:0] flushed [COUNTERS];
  logic [COUNTERS-1:0] cleared;

  always_comb begin
    op0.answer  = rd_en;
    op0.counter = read_counter;
    op0.valid   = !core_por;
    op0.index   = rd_en && read_counter ? read_index : scan;
  end

  always_ff @(posedge clk) begin
    if (core_por)                       scan <= '0;
    else if (!(rd_en && read_counter))  scan <= scan == 5'(COUNTERS - 1) ? '0 : scan + 1'b1;
  end

  // take the gain since the last flush
  // A counter's RAM word is used only after its first write, because nothing clears the RAM.
  logic [15:0] running_1, flushed_1;
  logic        use_ram_1;
  logic        peak_1;
  logic [3:0]  peak_index_1;

  always_ff @(posedge clk) begin
    if (core_por) begin
      flushed <= '{default: '0};
      cleared <= '0;
    end else if (op0.valid) begin
      flushed[op0.index] <= running[op0.index];
      cleared[op0.index] <= 1'b1;
    end
    op1          <= op0;
    running_1    <= running[op0.index];
    flushed_1    <= flushed[op0.index];
    use_ram_1    <= cleared[op0.index];
    peak_1       <= peak_read;
    peak_index_1 <= rd_address[3:0];
  end

  // read and write the counter RAM, three cycles apart
  (* ram_style = "block" *) logic [63:0] counts [32];
  logic [63:0] ram_data;
  logic [63:0] sum_3, sum_4, sum_5;

  always_ff @(posedge clk) begin
    if (op3.valid) counts[op3.index] <= sum_3;
    ram_data <= counts[op0.index];
  end

  // register the RAM word and find a flush of the same counter still in flight
  // A flush issued one to three cycles earlier has not yet written its sum when this one reads,
  // so its sum is taken from the pipeline instead of the RAM. A peak register read a cycle ago
  // already holds the value that read captured.
  logic [15:0] gain_2;
  logic [63:0] ram_2;
  logic        use_ram_2;
  logic [2:0]  forward_2;
  logic [7:0]  direct_2;

  always_ff @(posedge clk) begin
    op2          <= op1;
    gain_2       <= running_1 - flushed_1;
    ram_2        <= ram_data;
    use_ram_2    <= use_ram_1;
    direct_2     <= peak_1 ? peak[peak_index_1] : '0;
    forward_2[0] <= op2.valid && op2.index == op1.index;
    forward_2[1] <= op3.valid && op3.index == op1.index;
    forward_2[2] <= op4_valid && op4_index == op1.index;
  end

  // add the gain
  logic [63:0] base;
  logic [7:0]  direct_3;

  always_comb begin
    if (forward_2[0])      base = sum_3;
    else if (forward_2[1]) base = sum_4;
    else if (forward_2[2]) base = sum_5;
    else if (use_ram_2)    base = ram_2;
    else                   base = '0;
  end

  always_ff @(posedge clk) begin
    op3       <= op2;
    sum_3     <= base + 64'(gain_2);
    direct_3  <= direct_2;
    op4_valid <= op3.valid;
    op4_index <= op3.index;
    sum_4     <= sum_3;
    sum_5     <= sum_4;
  end

  // answer the host
  assign rd_valid = op3.answer;
  assign rd_data  = op3.counter ? sum_3 : 64'(direct_3);

endmodule
