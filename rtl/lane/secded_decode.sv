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
  // Every column has odd weight, so the parity of the syndrome is the parity of the whole code
  // word, which is one level shallower.
  assign syndrome = check_bits(raw) ^ code[CODE_BITS-1:DATA_BITS];
  assign odd      = ^code;
  assign clean    = syndrome == '0;

  // locate the failing data bit
  always_comb begin
    for (int i = 0; i < DATA_BITS; i++) flip[i] = syndrome == COLUMNS[i];
  end

  // Register the corrected word, and mark the tokens of an uncorrectable word behind the register,
  // which keeps the wide poison select off the syndrome path.
  logic [DATA_BITS-1:0] fixed_q;

  assign fixed = raw ^ flip;

  always_ff @(posedge clk) begin
    fixed_q       <= fixed;
    corrected     <= odd;
    uncorrectable <= !clean && !odd;
  end

  always_comb begin
    data = fixed_q;
    if (uncorrectable) begin
      data[TOKEN_BITS-1:0]            = POISON_TOKENS;
      data[2*TOKEN_BITS-1:TOKEN_BITS] = POISON_TOKENS;
    end
  end

endmodule
