// Receive FIFO

// Words sit in two banks by address parity so the core can take two a cycle. The framer writes a
// frame's payload ahead of its acceptance and then pushes one commit record, so a frame reaches the
// core whole or not at all. Every pointer here is cleared only by power-on reset, through the copy
// synchronised to its own clock.
module rx_link_fifo
  import policer_pkg::*;
  import link_pkg::*;
(
  // receive side
  input  logic          rx_clk,
  input  logic          rx_por,
  input  logic          write_enable,
  input  logic [8:0]    write_address,
  input  rx_fifo_word_t write_data,
  input  logic          commit_valid,
  input  logic [4:0]    commit_count,
  output logic [4:0]    commit_level,

  // core side
  input  logic          core_clk,
  input  logic          core_por,
  input  logic          core_rst,
  output logic [1:0]    rd_valid,
  output rx_fifo_word_t rd_word [2],
  input  logic [1:0]    rd_pop,

  // words taken per bank, Gray coded, core_clk domain
  output logic [15:0]   even_taken_gray,
  output logic [15:0]   odd_taken_gray
);

  localparam int WORD_BITS = $bits(rx_fifo_word_t);

  rx_fifo_word_t even_bank [256];
  rx_fifo_word_t odd_bank  [256];

  always_ff @(posedge rx_clk) begin
    if (write_enable && !write_address[0]) even_bank[write_address[8:1]] <= write_data;
  end

  always_ff @(posedge rx_clk) begin
    if (write_enable && write_address[0]) odd_bank[write_address[8:1]] <= write_data;
  end

  // commit records cross to the core and advance its write pointer
  logic       commit_empty;
  logic [4:0] commit_head;
  logic [9:0] core_committed;
  logic [8:0] even_committed, odd_committed;

  async_fifo #(.WIDTH(5), .DEPTH_LOG2(4)) u_commit (
    .wr_clk  (rx_clk),
    .wr_por  (rx_por),
    .wr_en   (commit_valid),
    .wr_data (commit_count),
    .wr_full (),
    .wr_level(commit_level),
    .rd_clk  (core_clk),
    .rd_por  (core_por),
    .rd_en   (!commit_empty),
    .rd_data (commit_head),
    .rd_empty(commit_empty),
    .rd_level()
  );

  always_ff @(posedge core_clk or posedge core_por) begin
    if (core_por) begin
      core_committed <= '0;
      even_committed <= '0;
      odd_committed  <= '0;
    end else begin
      if (!commit_empty) core_committed <= core_committed + 10'(commit_head);
      even_committed <= core_committed[9:1] + 9'(core_committed[0]);
      odd_committed  <= core_committed[9:1];
    end
  end

  // words taken from each bank
  logic [15:0] even_taken, odd_taken;
  logic        head_bank;
  logic        even_pop, odd_pop, pop_first, pop_second;

  assign head_bank = even_taken[0] ^ odd_taken[0];

  always_ff @(posedge core_clk or posedge core_por) begin
    if (core_por) begin
      even_taken      <= '0;
      odd_taken       <= '0;
      even_taken_gray <= '0;
      odd_taken_gray  <= '0;
    end else begin
      if (even_pop) begin
        even_taken      <= even_taken + 1'b1;
        even_taken_gray <= gray16(even_taken + 1'b1);
      end
      if (odd_pop) begin
        odd_taken      <= odd_taken + 1'b1;
        odd_taken_gray <= gray16(odd_taken + 1'b1);
      end
    end
  end

  // read ahead in each bank
  logic [8:0]          even_fetch, odd_fetch;
  logic                even_read, odd_read;
  logic                even_valid, odd_valid;
  rx_fifo_word_t       even_ram, odd_ram;
  logic [WORD_BITS-1:0] even_head, odd_head;

  always_ff @(posedge core_clk) begin
    if (even_read) even_ram <= even_bank[even_fetch[7:0]];
  end

  always_ff @(posedge core_clk) begin
    if (odd_read) odd_ram <= odd_bank[odd_fetch[7:0]];
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      even_fetch <= even_taken[8:0];
      odd_fetch  <= odd_taken[8:0];
    end else begin
      if (even_read) even_fetch <= even_fetch + 1'b1;
      if (odd_read)  odd_fetch  <= odd_fetch + 1'b1;
    end
  end

  link_prefetch #(.WIDTH(WORD_BITS)) u_even_prefetch (
    .clk      (core_clk),
    .rst      (core_rst),
    .available(even_fetch != even_committed),
    .fetch    (even_read),
    .ram_data (even_ram),
    .pop      (even_pop),
    .valid    (even_valid),
    .data     (even_head)
  );

  link_prefetch #(.WIDTH(WORD_BITS)) u_odd_prefetch (
    .clk      (core_clk),
    .rst      (core_rst),
    .available(odd_fetch != odd_committed),
    .fetch    (odd_read),
    .ram_data (odd_ram),
    .pop      (odd_pop),
    .valid    (odd_valid),
    .data     (odd_head)
  );

  // oldest word first
  assign rd_valid[0] = !core_rst && (head_bank ? odd_valid : even_valid);
  assign rd_valid[1] = rd_valid[0] && (head_bank ? even_valid : odd_valid);
  assign rd_word[0]  = head_bank ? odd_head : even_head;
  assign rd_word[1]  = head_bank ? even_head : odd_head;

  assign pop_first  = rd_pop[0] && rd_valid[0];
  assign pop_second = rd_pop[1] && rd_valid[1] && pop_first;
  assign even_pop   = head_bank ? pop_second : pop_first;
  assign odd_pop    = head_bank ? pop_first : pop_second;

endmodule
