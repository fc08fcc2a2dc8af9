// Entry SECDED decoder

module secded_decode
  import policer_pkg::*;
  import secded_pkg::*;
(
  input  logic                 clk,

  input  logic [CODE_BITS-1:0] code,

  output logic [DATA_BITS-1:0] data,
  output logic                 corrected,
  output logic                 uncorrectable
);

  logic [DATA_BITS-1:0]  raw;
  logic [CHECK_BITS-1:0] syndrome;
  logic [DATA_BITS-1:0]  flip;
  logic [DATA_BITS-1:0]  fixed;
  logic                  odd;
  logic                  clean;

  assign raw = code[DATA_BITS-1:0];

  // form the syndrome
  assign syndrome = check_bits(raw) ^ code[CODE_BITS-1:DATA_BITS];
  assign odd      = ^syndrome;
  assign clean    = syndrome == '0;

  // locate the failing data bit
  always_comb begin
    for (int i = 0; i < DATA_BITS; i++) flip[i] = syndrome == COLUMNS[i];
  end

  // correct, or mark the tokens of an uncorrectable word with poison
  always_comb begin
    fixed = raw ^ flip;
    if (!clean && !odd) begin
      fixed[TOKEN_BITS-1:0]            = POISON_TOKENS;
      fixed[2*TOKEN_BITS-1:TOKEN_BITS] = POISON_TOKENS;
    end
  end

  // register the decoded entry
  always_ff @(posedge clk) begin
    data          <= fixed;
    corrected     <= odd;
    uncorrectable <= !clean && !odd;
  end

endmodule
