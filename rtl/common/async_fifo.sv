// Dual-clock FIFO

// The pointers are cleared only by power-on reset, each side by the copy synchronised to its own
// clock. A domain reset of either side must leave the FIFO alone; the side in reset simply stops
// reading or writing.
module async_fifo #(
  parameter int WIDTH      = 32,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic             wr_clk,
  input  logic             wr_por,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  output logic [DEPTH_LOG2:0] wr_level,

  input  logic             rd_clk,
  input  logic             rd_por,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty,
  output logic [DEPTH_LOG2:0] rd_level
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [WIDTH-1:0] mem [DEPTH];

  logic [DEPTH_LOG2:0] wr_bin, wr_gray, rd_bin, rd_gray;
  logic [DEPTH_LOG2:0] wr_gray_at_rd, rd_gray_at_wr;
  logic [DEPTH_LOG2:0] wr_bin_at_rd, rd_bin_at_wr;

  function automatic logic [DEPTH_LOG2:0] to_gray(input logic [DEPTH_LOG2:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [DEPTH_LOG2:0] to_bin(input logic [DEPTH_LOG2:0] g);
    logic [DEPTH_LOG2:0] b;
    b[DEPTH_LOG2] = g[DEPTH_LOG2];
    for (int i = DEPTH_LOG2 - 1; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  // write side
  always_ff @(posedge wr_clk or posedge wr_por) begin
    if (wr_por) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (wr_en && !wr_full) begin
      wr_bin  <= wr_bin + 1'b1;
      wr_gray <= to_gray(wr_bin + 1'b1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_en && !wr_full) mem[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;
  end

  sync_bits #(.WIDTH(DEPTH_LOG2 + 1)) u_rd_to_wr (.clk(wr_clk), .d(rd_gray), .q(rd_gray_at_wr));

  // compare Gray codes for the flag, to keep the binary conversion off the write path
  assign rd_bin_at_wr = to_bin(rd_gray_at_wr);
  assign wr_level     = wr_bin - rd_bin_at_wr;
  assign wr_full      = wr_gray == {~rd_gray_at_wr[DEPTH_LOG2:DEPTH_LOG2-1], rd_gray_at_wr[DEPTH_LOG2-2:0]};

  // read side, first-word fall-through
  always_ff @(posedge rd_clk or posedge rd_por) begin
    if (rd_por) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (rd_en && !rd_empty) begin
      rd_bin  <= rd_bin + 1'b1;
      rd_gray <= to_gray(rd_bin + 1'b1);
    end
  end

  sync_bits #(.WIDTH(DEPTH_LOG2 + 1)) u_wr_to_rd (.clk(rd_clk), .d(wr_gray), .q(wr_gray_at_rd));

  assign wr_bin_at_rd = to_bin(wr_gray_at_rd);
  assign rd_level     = wr_bin_at_rd - rd_bin;
  assign rd_empty     = rd_gray == wr_gray_at_rd;
  assign rd_data      = mem[rd_bin[DEPTH_LOG2-1:0]];

endmodule
