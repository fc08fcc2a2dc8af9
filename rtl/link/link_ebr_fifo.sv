// Dual-clock FIFO in block RAM

// The writer may put up to two words in per cycle. Consecutive words go to alternate banks, so
// each bank takes at most one word per write cycle and its Gray pointer steps by one. The read side
// keeps one pointer over both banks. The pointers and the bank select are cleared only by power-on
// reset, each side by its own synchronised copy, so a reset of either side leaves the contents
// alone. rd_rst empties only the read-ahead registers, and the words they held are read again from
// the RAM.
module link_ebr_fifo #(
  parameter int WIDTH      = 34,
  parameter int DEPTH_LOG2 = 9
) (
  // word 0 is the older, and wr_en 2'b10 is not allowed
  input  logic             wr_clk,
  input  logic             wr_por,
  input  logic [1:0]       wr_en,
  input  logic [WIDTH-1:0] wr_data [2],
  output logic             wr_full,

  input  logic             rd_clk,
  input  logic             rd_por,
  input  logic             rd_rst,
  input  logic             rd_pop,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  output logic [1:0][5:0]  rd_words
);

  // pointers of one bank, and of the whole FIFO on the read side
  localparam int BW = DEPTH_LOG2;
  localparam int PW = DEPTH_LOG2 + 1;

  function automatic logic [BW-1:0] to_gray(input logic [BW-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [BW-1:0] to_bin(input logic [BW-1:0] gray);
    logic [BW-1:0] value;
    for (int i = 0; i < BW; i++) value[i] = ^(gray >> i);
    return value;
  endfunction

  logic [1:0]       bank_tight, bank_write;
  logic [WIDTH-1:0] bank_word [2];
  logic [BW-1:0]    write_bin [2], write_gray [2];
  logic [BW-1:0]    pop_bin [2], pop_gray [2];
  logic [BW-1:0]    write_bin_at_rd [2], write_gray_seen [2];
  logic             write_bank, accept;

  logic [PW-1:0]    fetch_bin, read_bin;
  logic             fetch, do_pop;
  logic             fetch_bank;
  logic [WIDTH-1:0] ram_data;

  // write side
  // The full flag is a register, so the writer's ready leaves a flip-flop. It is set while either
  // bank has fewer than two free entries, which leaves room for the write of the cycle in which
  // the flag is formed and for the write that the flag then allows.
  always_ff @(posedge wr_clk or posedge wr_por) begin
    if (wr_por) wr_full <= 1'b0;
    else        wr_full <= |bank_tight;
  end

  assign accept = wr_en[0] && !wr_full;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_write[b] = !wr_full && (write_bank == 1'(b) ? wr_en[0] : wr_en[1]);
      bank_word[b]  = write_bank == 1'(b) ? wr_data[0] : wr_data[1];
    end
  end

  always_ff @(posedge wr_clk or posedge wr_por) begin
    if (wr_por)      write_bank <= 1'b0;
    else if (accept) write_bank <= write_bank ^ wr_en[0] ^ wr_en[1];
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [WIDTH-1:0] memory [1 << (DEPTH_LOG2 - 1)];
    logic [BW-1:0]    pop_gray_at_wr, pop_bin_at_wr, write_gray_at_rd;
    logic [WIDTH-1:0] data;

    sync_bits #(.WIDTH(BW)) u_pop_sync (.clk(wr_clk), .d(pop_gray[b]), .q(pop_gray_at_wr));

    always_ff @(posedge wr_clk or posedge wr_por) begin
      if (wr_por) pop_bin_at_wr <= '0;
      else        pop_bin_at_wr <= to_bin(pop_gray_at_wr);
    end

    assign bank_tight[b] = BW'(write_bin[b] - pop_bin_at_wr) >= BW'((1 << (BW - 1)) - 1);

    always_ff @(posedge wr_clk or posedge wr_por) begin
      if (wr_por) begin
        write_bin[b]  <= '0;
        write_gray[b] <= '0;
      end else if (bank_write[b]) begin
        write_bin[b]  <= write_bin[b] + 1'b1;
        write_gray[b] <= to_gray(write_bin[b] + 1'b1);
      end
    end

    always_ff @(posedge wr_clk) begin
      if (bank_write[b]) memory[write_bin[b][BW-2:0]] <= bank_word[b];
    end

    // read side of the bank
    sync_bits #(.WIDTH(BW)) u_write_sync (.clk(rd_clk), .d(write_gray[b]), .q(write_gray_at_rd));

    assign write_gray_seen[b] = write_gray_at_rd;

    always_ff @(posedge rd_clk or posedge rd_por) begin
      if (rd_por) write_bin_at_rd[b] <= '0;
      else        write_bin_at_rd[b] <= to_bin(write_gray_at_rd);
    end

    always_ff @(posedge rd_clk) begin
      if (fetch) data <= memory[fetch_bin[PW-2:1]];
    end

    always_ff @(posedge rd_clk or posedge rd_por) begin
      if (rd_por) begin
        pop_bin[b]  <= '0;
        pop_gray[b] <= '0;
      end else if (do_pop && read_bin[0] == 1'(b)) begin
        pop_bin[b]  <= pop_bin[b] + 1'b1;
        pop_gray[b] <= to_gray(pop_bin[b] + 1'b1);
      end
    end
  end

  // read side, word n is in bank n[0]
  always_ff @(posedge rd_clk) begin
    if (rd_rst)     fetch_bin <= read_bin;
    else if (fetch) fetch_bin <= fetch_bin + 1'b1;
  end

  // A word is fetched as soon as its bank's synchronised Gray pointer differs from the fetch
  // position in Gray code, a cycle before the pointer's binary register would show it.
  logic [BW-1:0] fetch_gray;

  assign fetch_gray = to_gray(fetch_bin[PW-1:1]);

  // Both banks are read and the word is chosen a cycle later, so nothing but a register follows
  // the block RAM outputs.
  always_ff @(posedge rd_clk) begin
    if (fetch) fetch_bank <= fetch_bin[0];
    ram_data <= fetch_bank ? g_bank[1].data : g_bank[0].data;
  end

  link_prefetch #(.WIDTH(WIDTH), .LATENCY(3)) u_prefetch (
    .clk      (rd_clk),
    .rst      (rd_rst),
    .available(fetch_gray != write_gray_seen[fetch_bin[0]]),
    .fetch    (fetch),
    .ram_data (ram_data),
    .pop      (do_pop),
    .valid    (rd_valid),
    .data     (rd_data)
  );

  assign do_pop = rd_pop && rd_valid && !rd_rst;

  // Count the words of each bank that have crossed and not yet been popped, up to 32. Words still
  // in the synchronisers are left out, so the count is never too high. A word is popped at least
  // three cycles after its fetch, so the binary pointer always counts it first.
  always_ff @(posedge rd_clk) begin
    for (int b = 0; b < 2; b++) begin
      logic [BW-1:0] crossed;
      crossed     = write_bin_at_rd[b] - pop_bin[b];
      rd_words[b] <= crossed >= BW'(32) ? 6'd32 : 6'(crossed);
    end
  end

  always_ff @(posedge rd_clk or posedge rd_por) begin
    if (rd_por)      read_bin <= '0;
    else if (do_pop) read_bin <= read_bin + 1'b1;
  end

endmodule
