// Receive framing and acceptance

module rx_link_framer
  import policer_pkg::*;
  import link_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          por,
  input  logic [63:0]   line_word,
  input  logic          line_ready,

  // receive FIFO write side
  input  logic [9:0]    taken_count,
  output logic          write_enable,
  output logic [8:0]    write_address,
  output rx_fifo_word_t write_data,
  output logic          commit_valid,
  output logic [4:0]    commit_count,
  input  logic [4:0]    commit_level,

  // drop reports
  output logic          drop_valid,
  output logic [31:0]   drop_range,
  input  logic [4:0]    drop_level,

  // header fields for the transmitter
  output logic          header_update,
  output logic [15:0]   accepted_seq,
  output logic [15:0]   result_ack,
  output logic          result_gap,

  // statistics
  output logic [15:0]   crc_errors,
  output logic [15:0]   framing_errors,
  output logic [15:0]   dropped_frames,
  output logic [15:0]   duplicate_frames,
  output logic [15:0]   error_storms,
  output logic          storm,

  // accepted frames, for the statistics
  output logic          accepted,
  output logic [2:0]    accepted_type,
  output logic [4:0]    accepted_count
);

  typedef enum logic [1:0] {
    HUNT,
    PAYLOAD,
    CHECK
  } frame_state_e;

  frame_state_e state;
  rx_header_t   header;
  logic [4:0]   left;
  logic [4:0]   index;
  logic [31:0]  crc;
  logic         overflow;
  logic         garbage;
  logic         framing_error;
  logic [2:0]   frame_type;
  logic [4:0]   frame_count;
  logic [15:0]  frame_seq, frame_ack;
  logic         frame_gap;

  logic [9:0]   next_address;

  logic         decide, accept;

  // persistent across rx reset
  logic [9:0]   committed;
  logic [15:0]  expected_seq;

  // decode each word a cycle ahead of the parser
  logic [63:0] word;
  logic        ready;
  logic        is_header, is_filler, header_bad, type_known;
  rx_header_t  line_header;

  assign line_header = rx_header_t'(line_word);

  always_ff @(posedge clk) begin
    word       <= line_word;
    ready      <= line_ready && !rst;
    is_header  <= line_header.marker == SOF_MARK;
    is_filler  <= line_word == RX_IDLE || line_word == TRAIN_MARK || line_word == TRAIN_FILL;
    type_known <= line_header.ftype <= 3'(RXF_ACK);
    header_bad <= line_header.count > 5'd16
               || (line_header.ftype == 3'(RXF_ACK) && line_header.count != 0)
               || (line_header.ftype == 3'(RXF_CMD) && line_header.count[0]);
  end

  assign header = rx_header_t'(word);

  // Each payload word is checked against the room a cycle after the parser takes it. A word
  // without room is not written and marks the frame, which is then refused. The marking is seen
  // by the decision because it comes two cycles after the last payload word.
  logic          request, frame_known, full;
  logic [9:0]    request_address;
  rx_fifo_word_t request_data;

  // the address runs on through a refused frame, so full is any distance of 512 or more
  assign full = 10'(request_address - taken_count) >= 10'd512;

  always_ff @(posedge clk) begin
    write_enable  <= request && !full;
    write_address <= request_address[8:0];
    write_data    <= request_data;
    if (is_header && !header_bad && state == HUNT) overflow <= 1'b0;
    else if (request && full)                      overflow <= 1'b1;
  end

  // frame parser
  always_ff @(posedge clk) begin
    request       <= 1'b0;
    framing_error <= 1'b0;

    if (rst || !ready) begin
      state           <= HUNT;
      garbage         <= 1'b0;
      next_address    <= committed;
      request_address <= committed;
    end else begin
      case (state)
        HUNT: begin
          if (is_header && !header_bad) begin
            frame_type  <= header.ftype;
            frame_count <= header.count;
            frame_seq   <= header.seq;
            frame_ack   <= header.result_ack;
            frame_gap   <= header.result_gap;
            left        <= header.count;
            index       <= '0;
            frame_known <= type_known;
            crc         <= crc32c_64(CRC_INIT, word);
            garbage     <= 1'b0;
            if (header.count == 0) state <= CHECK;
            else                   state <= PAYLOAD;
          end else if (is_filler) begin
            garbage <= 1'b0;
          end else begin
            // count a run of bad words once
            garbage       <= 1'b1;
            framing_error <= !garbage;
          end
        end

        // payload goes into the FIFO ahead of acceptance, committed only if the frame is accepted
        PAYLOAD: begin
          crc          <= crc32c_64(crc, word);
          left         <= left - 1'b1;
          index        <= index + 1'b1;
          request      <= frame_known;
          next_address <= next_address + 1'b1;
          request_address         <= next_address;
          request_data.word       <= word;
          request_data.cmd_first  <= frame_type == 3'(RXF_CMD) && !index[0];
          request_data.cmd_second <= frame_type == 3'(RXF_CMD) && index[0];
          if (left == 5'd1) state <= CHECK;
        end

        default: state <= HUNT;
      endcase

      // rewind after a frame is refused
      if (decide && !accept) next_address <= committed;
    end
  end

  // compare the CRC word in pieces, decide a cycle later
  logic [3:0]  crc_piece_ok;
  logic [2:0]  decide_type;
  logic [4:0]  decide_count;
  logic [15:0] decide_seq, decide_ack, decide_seq_next, decide_seq_prev;
  logic        decide_gap;
  logic        seq_same, seq_ahead;
  logic [15:0] seq_distance;
  logic [63:0] crc_expected;

  assign crc_expected = {crc, ~crc};
  assign seq_distance = frame_seq - expected_seq;

  always_ff @(posedge clk) begin
    decide <= 1'b0;
    if (!rst && ready && state == CHECK) begin
      decide          <= 1'b1;
      for (int i = 0; i < 4; i++)
        crc_piece_ok[i] <= word[16*i +: 16] == crc_expected[16*i +: 16];
      decide_type     <= frame_type;
      decide_count    <= frame_count;
      decide_seq      <= frame_seq;
      decide_seq_next <= frame_seq + 1'b1;
      decide_seq_prev <= frame_seq - 1'b1;
      decide_ack      <= frame_ack;
      decide_gap      <= frame_gap;

      seq_same        <= seq_distance == 16'd0;
      seq_ahead       <= !seq_distance[15] && seq_distance != 16'd0;
    end
  end

  // acceptance
  logic crc_ok, in_order, room;

  assign crc_ok   = &crc_piece_ok;
  assign in_order = seq_same || seq_ahead;
  // Room in the crossings is judged on the level of two cycles back. That misses at most the
  // one push that follows the previous decision, so one place in each is kept spare.
  logic [4:0] commit_level_q, drop_level_q;
  logic       commit_room, drop_room;

  always_ff @(posedge clk) begin
    commit_level_q <= commit_level;
    drop_level_q   <= drop_level;
    commit_room    <= commit_level_q < 5'd15;
    drop_room      <= drop_level_q < 5'd15;
  end

  assign room     = !overflow
                 && (commit_room || decide_count == 0)
                 && (drop_room || !seq_ahead);
  assign accept   = decide && crc_ok && in_order && room && decide_type <= 3'(RXF_ACK);

  assign accepted       = accept && !rst;
  assign accepted_type  = decide_type;
  assign accepted_count = decide_count;

  // pushes leave a cycle after the decision, the next decision is at least two cycles later
  // A push records an acceptance that already stands, so an rx reset never cancels it. Only
  // power-on reset, which also clears both crossings, clears a push still waiting for its edge.
  always_ff @(posedge clk or posedge por) begin
    if (por) begin
      commit_valid <= 1'b0;
      drop_valid   <= 1'b0;
    end else begin
      commit_valid <= accept && decide_count != 0 && !rst;
      drop_valid   <= accept && seq_ahead && !rst;
    end
  end

  always_ff @(posedge clk) begin
    commit_count <= decide_count;
    drop_range   <= {expected_seq, decide_seq_prev};
  end

  always_ff @(posedge clk or posedge por) begin
    if (por) begin
      committed        <= '0;
      expected_seq     <= '0;
      accepted_seq     <= 16'hFFFF;
      result_ack       <= 16'hFFFF;
      result_gap       <= 1'b0;
      header_update    <= 1'b0;
      crc_errors       <= '0;
      framing_errors   <= '0;
      dropped_frames   <= '0;
      duplicate_frames <= '0;
    end else begin
      header_update <= 1'b0;
      if (!rst) begin
        if (accept) begin
          committed    <= next_address;
          expected_seq <= decide_seq_next;
          accepted_seq <= decide_seq;
        end

        // a good CRC makes the acknowledgement usable even if the payload is not
        if (decide && crc_ok) begin
          result_ack    <= decide_ack;
          result_gap    <= decide_gap;
          header_update <= 1'b1;
        end

        if (decide && !crc_ok) crc_errors <= crc_errors + 1'b1;
        if (framing_error || (decide && crc_ok && decide_type > 3'(RXF_ACK)))
          framing_errors <= framing_errors + 1'b1;
        if (decide && crc_ok && in_order && !room && decide_type <= 3'(RXF_ACK))
          dropped_frames <= dropped_frames + 1'b1;
        if (decide && crc_ok && !in_order) duplicate_frames <= duplicate_frames + 1'b1;
      end
    end
  end

  // error storm, more than STORM_ERRORS errors in STORM_WINDOW words
  logic [16:0] word_clock;
  logic [16:0] error_stamp [STORM_ERRORS];
  logic [3:0]  stamp_index;
  logic        stamps_full;
  logic        error_event;
  logic [11:0] quiet_words;

  assign error_event = framing_error || (decide && (!crc_ok || decide_type > 3'(RXF_ACK)));

  // The age of the oldest stamp is judged two cycles ahead. After errors in nearby cycles it
  // refers to an older stamp, so a storm is then seen at most two errors later.
  logic [16:0] oldest_stamp;
  logic        oldest_recent;

  always_ff @(posedge clk) begin
    oldest_stamp  <= error_stamp[stamp_index];
    oldest_recent <= word_clock - oldest_stamp < 17'(STORM_WINDOW - 1);
  end

  always_ff @(posedge clk) begin
    storm <= 1'b0;
    if (rst || !ready) begin
      word_clock  <= '0;
      stamp_index <= '0;
      stamps_full <= 1'b0;
      quiet_words <= '0;
    end else begin
      word_clock <= word_clock + 1'b1;

      // forget old stamps so the 17-bit differences never wrap
      if (!error_event && quiet_words != '1) quiet_words <= quiet_words + 1'b1;
      if (quiet_words == '1 && !error_event) begin
        stamp_index <= '0;
        stamps_full <= 1'b0;
      end

      if (error_event) begin
        quiet_words              <= '0;
        error_stamp[stamp_index] <= word_clock;
        stamp_index              <= stamp_index + 1'b1;
        if (stamp_index == 4'(STORM_ERRORS - 1)) stamps_full <= 1'b1;
        if (stamps_full && oldest_recent) storm <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or posedge por) begin
    if (por)        error_storms <= '0;
    else if (storm) error_storms <= error_storms + 1'b1;
  end

endmodule
