// Receive link training

module rx_link_train
  import policer_pkg::*;
#(
  parameter int SETTLE_CYCLES = 16,
  parameter int OBSERVE_WORDS = 64,
  parameter int MIN_WINDOW    = 16,
  parameter int READY_WORDS   = 256
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [63:0] raw_word,

  output logic        delay_loadn,
  output logic [15:0] delay_move,
  output logic [15:0] alignwd,

  output logic [63:0] word,
  output logic        ready
);

  localparam logic [3:0] MARK_NIBBLE = 4'b1010;
  localparam logic [3:0] FILL_NIBBLE = 4'b1100;

  typedef enum logic [3:0] {
    LOAD_TAPS,
    SCAN_SETTLE,
    SCAN_OBSERVE,
    SCAN_RECORD,
    FIND_WINDOW,
    FIND_STORE,
    CENTRE_LOAD,
    CENTRE_STEP,
    ALIGN_SETTLE,
    ALIGN_CHECK,
    FIND_PHASE,
    MEASURE_SPREAD,
    CHECK_SPREAD,
    VERIFY,
    TRAINED
  } train_state_e;

  train_state_e state;
  logic [6:0]   tap;
  logic [3:0]   pair;
  logic [2:0]   attempts;

  // word eight cycles back, one period of the training pattern
  logic [2:0]  history_index;
  logic [63:0] history [8];
  logic [63:0] history_word;

  always_ff @(posedge clk) begin
    history_index          <= rst ? 3'd0 : history_index + 1'b1;
    history[history_index] <= raw_word;
  end

  assign history_word = history[history_index];

  // per-pair observations
  logic [15:0] unstable, invalid, saw_mark, saw_fill;
  logic [15:0] is_mark, is_fill;

  for (genvar p = 0; p < 16; p++) begin : g_compare
    assign is_mark[p] = raw_word[4*p +: 4] == MARK_NIBBLE;
    assign is_fill[p] = raw_word[4*p +: 4] == FILL_NIBBLE;
  end

  // judged a word before the end of each check window
  logic [15:0] misaligned;

  always_ff @(posedge clk) misaligned <= invalid | ~saw_mark | ~saw_fill;

  // stability of every pair at every tap
  (* ram_style = "distributed" *) logic [15:0] stable_map [128];
  logic [15:0] stable_row;

  assign stable_row = stable_map[tap];

  logic [7:0] wait_left;
  logic       wait_over;
  logic       start_wait;
  logic [7:0] wait_length;
  logic       checking;

  // longest stable run of the pair being searched, two cycles behind the map read
  logic        row_valid, scan_valid, scan_good;
  logic [15:0] row;
  logic [6:0]  row_tap, scan_tap;
  logic [7:0]  run_length, best_length;
  logic [6:0]  run_start, best_start;

  always_ff @(posedge clk) begin
    row_valid  <= state == FIND_WINDOW;
    row        <= stable_row;
    row_tap    <= tap;
    scan_valid <= row_valid;
    scan_good  <= row[pair];
    scan_tap   <= row_tap;
    if ((state != FIND_WINDOW && state != FIND_STORE) || (state == FIND_STORE && wait_over && !start_wait))
    begin
      run_length  <= '0;
      best_length <= '0;
    end else if (scan_valid) begin
      if (scan_good) begin
        run_length <= run_length + 1'b1;
        if (run_length == 0) run_start <= scan_tap;
        if (run_length >= best_length) begin
          best_length <= run_length + 1'b1;
          best_start  <= run_length == 0 ? scan_tap : run_start;
        end
      end else begin
        run_length <= '0;
      end
    end
  end

  logic [6:0]  centre [16];
  logic        window_missing;

  // mark phase and cycle delay of every pair
  logic [2:0]        phase [16];
  logic [1:0]        cycle_delay [16];
  logic signed [3:0] relative, spread_max, spread_min;
  logic [2:0]        phase_selected;
  logic              selected_last, relative_last;
  logic [2:0]        fill_run;
  logic              seen_mark;
  logic [8:0]        good_words;
  logic              word_is_mark, word_fits;

  // the pattern check runs a cycle behind the word, on registered compares
  logic word_was_mark, word_was_fill;

  always_ff @(posedge clk) begin
    word_was_mark <= word == TRAIN_MARK;
    word_was_fill <= word == TRAIN_FILL;
  end

  assign word_is_mark = word_was_mark;
  assign word_fits    = word_is_mark ? (!seen_mark || fill_run == 3'd7)
                                     : (word_was_fill && fill_run != 3'd7);


  // Waits count down with a registered end flag, so no state decision waits on a compare. A
  // wait of n cycles ends n + 1 cycles after the transition that starts it.
  always_ff @(posedge clk) begin
    if (start_wait) begin
      wait_left <= wait_length - 8'd1;
      wait_over <= wait_length == 8'd1;
    end else if (!wait_over) begin
      wait_left <= wait_left - 8'd1;
      wait_over <= wait_left == 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    delay_move  <= '0;
    alignwd     <= '0;
    start_wait  <= 1'b0;
    wait_length <= 8'd1;

    if (rst) begin
      state       <= LOAD_TAPS;
      start_wait  <= 1'b1;
      wait_length <= 8'd8;
      tap         <= '0;
      pair        <= '0;
      attempts    <= '0;
      delay_loadn <= 1'b0;
      ready       <= 1'b0;
      for (int p = 0; p < 16; p++) cycle_delay[p] <= '0;
    end else begin
      case (state)
        // all taps to zero
        LOAD_TAPS: begin
          delay_loadn <= 1'b0;
          tap         <= '0;
          ready       <= 1'b0;
          if (wait_over && !start_wait) begin
            delay_loadn <= 1'b1;
            state       <= SCAN_SETTLE;
            start_wait  <= 1'b1;
            wait_length <= 8'(SETTLE_CYCLES);
          end
        end

        // scan every tap, a pair is stable at a tap if each word matches the one eight back
        SCAN_SETTLE: if (wait_over && !start_wait) begin
          state       <= SCAN_OBSERVE;
          start_wait  <= 1'b1;
          wait_length <= 8'(OBSERVE_WORDS);
          unstable    <= '0;
        end

        SCAN_OBSERVE: begin
          for (int p = 0; p < 16; p++)
            if (raw_word[4*p +: 4] != history_word[4*p +: 4]) unstable[p] <= 1'b1;
          if (wait_over && !start_wait) state <= SCAN_RECORD;
        end

        SCAN_RECORD: begin
          stable_map[tap] <= ~unstable;
          if (tap == 7'd127) begin
            state          <= FIND_WINDOW;
            tap            <= '0;
            pair           <= '0;
            window_missing <= 1'b0;
          end else begin
            delay_move  <= '1;
            tap         <= tap + 1'b1;
            state       <= SCAN_SETTLE;
            start_wait  <= 1'b1;
            wait_length <= 8'(SETTLE_CYCLES);
          end
        end

        // centre of the longest stable run, one pair at a time
        FIND_WINDOW: begin
          tap <= tap + 1'b1;
          if (tap == 7'd127) begin
            state       <= FIND_STORE;
            start_wait  <= 1'b1;
            wait_length <= 8'd4;
          end
        end

        FIND_STORE: if (wait_over && !start_wait) begin
          centre[pair] <= best_start + 7'(best_length >> 1);
          if (best_length < 8'(MIN_WINDOW)) window_missing <= 1'b1;
          pair <= pair + 1'b1;
          if (pair == 4'd15) begin
            state       <= CENTRE_LOAD;
            start_wait  <= 1'b1;
            wait_length <= 8'd8;
          end else begin
            state <= FIND_WINDOW;
          end
        end

        // reload zero, then step each pair up to its centre
        CENTRE_LOAD: begin
          delay_loadn <= 1'b0;
          tap         <= '0;
          if (window_missing) begin
            state       <= LOAD_TAPS;
            start_wait  <= 1'b1;
            wait_length <= 8'd8;
          end else if (wait_over && !start_wait) begin
            delay_loadn <= 1'b1;
            state       <= CENTRE_STEP;
            start_wait  <= 1'b1;
            wait_length <= 8'd4;
          end
        end

        CENTRE_STEP: if (wait_over && !start_wait) begin
          for (int p = 0; p < 16; p++) delay_move[p] <= tap < centre[p];
          tap         <= tap + 1'b1;
          start_wait  <= 1'b1;
          wait_length <= 8'd4;
          if (tap == 7'd127) begin
            state       <= ALIGN_SETTLE;
            wait_length <= 8'(SETTLE_CYCLES);
            attempts    <= '0;
          end
        end

        // slip each pair until only the two training nibbles appear
        ALIGN_SETTLE: if (wait_over && !start_wait) begin
          state       <= ALIGN_CHECK;
          start_wait  <= 1'b1;
          wait_length <= 8'd16;
          invalid     <= '0;
          saw_mark    <= '0;
          saw_fill    <= '0;
        end

        ALIGN_CHECK: begin
          invalid  <= invalid | ~(is_mark | is_fill);
          saw_mark <= saw_mark | is_mark;
          saw_fill <= saw_fill | is_fill;
          if (wait_over && !start_wait) begin
            start_wait  <= 1'b1;
            wait_length <= 8'(SETTLE_CYCLES);
            if (misaligned == '0) begin
              state       <= FIND_PHASE;
              wait_length <= 8'd8;
            end else if (attempts == 3'd7) begin
              state       <= LOAD_TAPS;
              wait_length <= 8'd8;
            end else begin
              alignwd  <= misaligned;
              attempts <= attempts + 1'b1;
              state    <= ALIGN_SETTLE;
            end
          end
        end

        // cycle of the mark nibble on every pair, against the free-running history index
        FIND_PHASE: begin
          for (int p = 0; p < 16; p++)
            if (is_mark[p]) phase[p] <= history_index;
          if (wait_over && !start_wait) begin
            state          <= MEASURE_SPREAD;
            pair           <= '0;
            phase_selected <= phase[0];
            selected_last  <= 1'b0;
            relative       <= '0;
            relative_last  <= 1'b0;
            spread_max     <= '0;
            spread_min     <= '0;
          end
        end

        // The latest pair sets the delay of all others, which must fit in three cycles. Each phase
        // is selected and subtracted in registers, so a flag travels with pair 15 and the spread
        // is checked once its phase has been compared.
        MEASURE_SPREAD: begin
          pair           <= pair + 1'b1;
          phase_selected <= phase[pair];
          selected_last  <= pair == 4'd15;
          relative       <= 4'(signed'(phase_selected - phase[0]));
          relative_last  <= selected_last;
          if (relative > spread_max) spread_max <= relative;
          if (relative < spread_min) spread_min <= relative;
          if (relative_last) state <= CHECK_SPREAD;
        end

        CHECK_SPREAD: begin
          state       <= VERIFY;
          start_wait  <= 1'b1;
          wait_length <= 8'd8;
          checking    <= 1'b0;
          if (spread_max - spread_min > 4'sd3) state <= LOAD_TAPS;
          for (int p = 0; p < 16; p++)
            cycle_delay[p] <= 2'(spread_max - 4'(signed'(phase[p] - phase[0])));
          fill_run   <= '0;
          seen_mark  <= 1'b0;
          good_words <= '0;
        end

        // the words must follow the pattern for READY_WORDS in a row
        VERIFY: begin
          if (wait_over && !start_wait) checking <= 1'b1;
          if (checking) begin
            good_words <= good_words + 1'b1;
            fill_run   <= word_is_mark ? 3'd0 : fill_run + 1'b1;
            seen_mark  <= seen_mark || word_is_mark;
            if (!word_fits) begin
              state       <= LOAD_TAPS;
              start_wait  <= 1'b1;
              wait_length <= 8'd8;
            end else if (good_words == 9'(READY_WORDS - 1)) begin
              state <= TRAINED;
            end
          end
        end

        default: ready <= 1'b1;
      endcase
    end
  end

  // whole-cycle delay per pair
  logic [63:0] delayed [3];

  always_ff @(posedge clk) begin
    delayed[0] <= raw_word;
    delayed[1] <= delayed[0];
    delayed[2] <= delayed[1];
    for (int p = 0; p < 16; p++)
      case (cycle_delay[p])
        2'd0:    word[4*p +: 4] <= raw_word[4*p +: 4];
        2'd1:    word[4*p +: 4] <= delayed[0][4*p +: 4];
        2'd2:    word[4*p +: 4] <= delayed[1][4*p +: 4];
        default: word[4*p +: 4] <= delayed[2][4*p +: 4];
      endcase
  end

endmodule
