// Meter step, add and decide

module meter_step
  import policer_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  in_valid,
  input  logic [1:0]            in_kind,
  input  logic [1:0]            in_precolor,
  input  logic [13:0]           in_length,
  input  logic                  in_bypass,
  input  logic [TOKEN_BITS-1:0] in_committed,
  input  logic [TOKEN_BITS-1:0] in_peak,
  input  logic [TOKEN_BITS-1:0] in_refill_committed,
  input  logic [TOKEN_BITS-1:0] in_refill_peak,
  input  logic [22:0]           in_cbs,
  input  logic [22:0]           in_pbs,
  input  logic [1:0]            in_mode,
  input  logic [22:0]           in_write_committed,
  input  logic [22:0]           in_write_peak,

  output logic                  out_valid,
  output logic [1:0]            out_kind,
  output logic [TOKEN_BITS-1:0] out_committed,
  output logic [TOKEN_BITS-1:0] out_peak,
  output logic                  out_poisoned,
  output logic [1:0]            out_color,
  output logic [1:0]            out_status,
  output logic                  out_update,

  // the tokens that DC registers, a cycle ahead of out_committed and out_peak
  output logic [TOKEN_BITS-1:0] next_committed,
  output logic [TOKEN_BITS-1:0] next_peak
);

  localparam logic [FRAC_BITS-1:0] NO_FRACTION = '0;

  // tokens + refill > cap, as the sign of tokens + refill - cap - 1
  function automatic logic exceeds(input logic [TOKEN_BITS-1:0] tokens,
                                   input logic [TOKEN_BITS-1:0] refill,
                                   input logic [TOKEN_BITS-1:0] cap);
    logic [TOKEN_BITS+1:0] a, b, c, partial, carry, total;

    a       = {2'b00, tokens};
    b       = {2'b00, refill};
    c       = ~{2'b00, cap};
    partial = a ^ b ^ c;
    carry   = {(a[TOKEN_BITS:0] & b[TOKEN_BITS:0]) | (a[TOKEN_BITS:0] & c[TOKEN_BITS:0])
               | (b[TOKEN_BITS:0] & c[TOKEN_BITS:0]), 1'b0};
    total   = partial + carry;
    return !total[TOKEN_BITS+1];
  endfunction

  // AD: select the token source
  logic [TOKEN_BITS-1:0] committed, peak;
  logic                  poisoned;

  assign committed = in_bypass ? out_committed : in_committed;
  assign peak      = in_bypass ? out_peak      : in_peak;
  assign poisoned  = in_bypass ? out_poisoned  : (&in_committed && &in_peak);

  // AD: refill and clamp
  logic [TOKEN_BITS-1:0] committed_sum, peak_sum;
  logic [TOKEN_BITS-1:0] committed_cap, peak_cap;
  logic                  committed_over, peak_over;
  logic [TOKEN_BITS-1:0] committed_clamped, peak_clamped;

  assign committed_sum = committed + in_refill_committed;
  assign peak_sum      = peak + in_refill_peak;
  assign committed_cap = {in_cbs, NO_FRACTION};
  assign peak_cap      = {in_pbs, NO_FRACTION};

  // Decide the clamp from a carry-save sum of tokens, refill and the inverted cap, beside the token
  // adder rather than after it. This keeps one carry chain in the DC to AD loop. The sum is used
  // only when it does not exceed the cap, so its carry out can be dropped.
  assign committed_over = exceeds(committed, in_refill_committed, committed_cap);
  assign peak_over      = exceeds(peak, in_refill_peak, peak_cap);

  assign committed_clamped = committed_over ? committed_cap : committed_sum;
  assign peak_clamped      = peak_over      ? peak_cap      : peak_sum;

  // AD: register the clamped tokens
  logic                  ad_valid;
  logic [1:0]            ad_kind;
  logic                  ad_red, ad_yellow;
  logic [29:0]           ad_bytes;
  logic                  ad_poisoned, ad_reserved;
  logic [TOKEN_BITS-1:0] ad_committed, ad_peak;
  logic [TOKEN_BITS-1:0] ad_stored_committed, ad_stored_peak;
  logic [22:0]           ad_write_committed, ad_write_peak;

  always_ff @(posedge clk) begin
    if (rst) ad_valid <= 1'b0;
    else     ad_valid <= in_valid;

    ad_kind             <= in_kind;
    ad_red              <= in_precolor[1];
    ad_yellow           <= in_precolor == YELLOW;
    ad_bytes            <= {in_length, NO_FRACTION};
    ad_poisoned         <= poisoned;
    ad_reserved         <= in_mode != 2'd0;
    ad_committed        <= committed_clamped;
    ad_peak             <= peak_clamped;
    ad_stored_committed <= committed;
    ad_stored_peak      <= peak;
    ad_write_committed  <= in_write_committed;
    ad_write_peak       <= in_write_peak;
  end

  // DC: compare and subtract
  logic [TOKEN_BITS:0] committed_left, peak_left;
  logic                committed_short, peak_short;

  assign committed_left  = {1'b0, ad_committed} - {10'd0, ad_bytes};
  assign peak_left       = {1'b0, ad_peak} - {10'd0, ad_bytes};
  assign committed_short = committed_left[TOKEN_BITS];
  assign peak_short      = peak_left[TOKEN_BITS];

  // DC: choose the color and new tokens
  logic                  metered;
  logic [1:0]            color;
  logic [1:0]            status;
  logic                  update;
  logic [TOKEN_BITS-1:0] new_committed, new_peak;
  logic                  new_poisoned;

  assign metered = !ad_poisoned && !ad_reserved;

  always_comb begin
    color         = GREEN;
    status        = ST_OK;
    update        = 1'b0;
    new_committed = ad_stored_committed;
    new_peak      = ad_stored_peak;
    new_poisoned  = ad_poisoned;

    unique case (ad_kind)
      OP_DESC: begin
        if (!metered) begin
          color  = RED;
          status = ST_TABLE;
        end else begin
          update        = 1'b1;
          new_committed = ad_committed;
          new_peak      = ad_peak;
          if (ad_red || peak_short) begin
            color = RED;
          end else if (ad_yellow || committed_short) begin
            color    = YELLOW;
            new_peak = peak_left[TOKEN_BITS-1:0];
          end else begin
            new_peak      = peak_left[TOKEN_BITS-1:0];
            new_committed = committed_left[TOKEN_BITS-1:0];
          end
        end
      end

      // refill under a reserved mode too, to keep the bucket inside the half wrap
      OP_SWEEP: begin
        if (ad_poisoned) begin
          color  = RED;
          status = ST_TABLE;
        end else begin
          update        = 1'b1;
          new_committed = ad_committed;
          new_peak      = ad_peak;
        end
      end

      OP_WRITE: begin
        update        = 1'b1;
        new_committed = {ad_write_committed, NO_FRACTION};
        new_peak      = {ad_write_peak, NO_FRACTION};
        new_poisoned  = 1'b0;
      end

      OP_READ: begin
        if (ad_poisoned) status = ST_TABLE;
      end

      default: ;
    endcase
  end

  assign next_committed = new_committed;
  assign next_peak      = new_peak;

  // DC: register the result, which is also the bypass source
  always_ff @(posedge clk) begin
    if (rst) out_valid <= 1'b0;
    else     out_valid <= ad_valid;

    out_kind      <= ad_kind;
    out_committed <= new_committed;
    out_peak      <= new_peak;
    out_poisoned  <= new_poisoned;
    out_color     <= color;
    out_status    <= status;
    out_update    <= update;
  end

endmodule
