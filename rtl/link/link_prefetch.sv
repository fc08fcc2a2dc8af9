// Block RAM read-ahead stage

// Holds words in registers ahead of the RAM read. The read is started from registered state
// only, so the reader's pop never reaches the RAM enable, and LATENCY + 2 places are enough to pop
// a word every cycle. With LATENCY 2 the RAM output is registered before anything else sees it,
// because the block RAM clock-to-out alone is about 4.3 ns.
module link_prefetch #(
  parameter int WIDTH   = 32,
  parameter int LATENCY = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             available,
  output logic             fetch,
  input  logic [WIDTH-1:0] ram_data,
  input  logic             pop,
  output logic             valid,
  output logic [WIDTH-1:0] data
);

  localparam int DEPTH = LATENCY + 2;

  logic [LATENCY-1:0] in_flight;
  logic [2:0]         count, pending;
  logic [WIDTH-1:0]   entry [DEPTH];
  logic [WIDTH-1:0]   arriving;
  logic               take;

  always_comb begin
    pending = count;
    for (int i = 0; i < LATENCY; i++) pending = pending + 3'(in_flight[i]);
  end

  assign take  = pop && valid;
  assign fetch = available && !rst && pending <= 3'(DEPTH - 1);

  // Offer a registered arriving word at once when nothing is kept. With LATENCY 1 it comes straight
  // from the block RAM, so it is kept first.
  if (LATENCY == 1) begin : g_direct
    assign arriving = ram_data;
    assign valid    = count != 0;
    assign data     = entry[0];
  end else begin : g_registered
    always_ff @(posedge clk) arriving <= ram_data;
    assign valid = count != 0 || in_flight[LATENCY-1];
    assign data  = count != 0 ? entry[0] : arriving;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= '0;
      count     <= '0;
    end else begin
      in_flight <= LATENCY'({in_flight, fetch});
      count     <= count - 3'(take) + 3'(in_flight[LATENCY-1]);
    end
  end

  // Shift out the head and place the arriving word behind the last one kept. Both choices for
  // each place are formed first, so the pop only drives the final select.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      logic [WIDTH-1:0] kept, shifted;
      kept    = in_flight[LATENCY-1] && count == 3'(i) ? arriving : entry[i];
      shifted = i == DEPTH - 1 || (in_flight[LATENCY-1] && count == 3'(i + 1)) ? arriving
                                                                               : entry[(i + 1) % DEPTH];
      entry[i] <= take ? shifted : kept;
    end
  end

endmodule
