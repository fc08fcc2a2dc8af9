// Pad and tristate models

// Yosys leaves the tristate drivers of the flash, QSPI and interrupt pins as its own gate.
module \$_TBUF_ (input A, input E, output Y);
  assign Y = E ? A : 1'bz;
endmodule

// TRELLIS_IO without the check for a floating T input in the Yosys model, which Verilator cannot
// compile. Synthesis makes these pads from the BB cells of the SDRAM data pins.
module TRELLIS_IO (inout B, input I, input T, output O);
  parameter DIR = "INPUT";

  if (DIR == "INPUT") begin : g_input
    assign B = 1'bz;
    assign O = B;
  end else begin : g_output
    assign B = T ? 1'bz : I;
    assign O = (DIR == "OUTPUT") ? 1'bx : B;
  end
endmodule
