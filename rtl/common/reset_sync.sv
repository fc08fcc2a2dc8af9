// Reset synchroniser

module reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_in,
  output logic rst_out
);

  (* async_reg = "true" *) logic [STAGES-1:0] chain;

  // assert at once, release on the clock
  // Synthesis must not merge two synchronisers that share an input, because each serves loads in
  // its own part of the die.
  (* keep *)
  always_ff @(posedge clk or posedge rst_in) begin
    if (rst_in) chain <= '1;
    else        chain <= {chain[STAGES-2:0], 1'b0};
  end

  assign rst_out = chain[STAGES-1];

endmodule
