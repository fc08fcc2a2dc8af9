// Handshake crossing for one value

// The destination always ends up with the newest source value, but values that change faster than
// the handshake (about six cycles of the slower clock) are skipped. Only power-on reset clears it,
// each side through the copy synchronised to its own clock.
module link_mailbox #(
  parameter int               WIDTH = 16,
  parameter logic [WIDTH-1:0] INIT  = '0
) (
  input  logic             src_clk,
  input  logic             src_por,
  input  logic             src_send,
  input  logic [WIDTH-1:0] src_data,

  input  logic             dst_clk,
  input  logic             dst_por,
  output logic [WIDTH-1:0] dst_data,
  output logic             dst_update
);

  logic             request, acknowledge;
  logic             pending;
  logic [WIDTH-1:0] hold;
  logic             request_at_dst, acknowledge_at_src;

  sync_bits #(.WIDTH(1)) u_request_sync (.clk(dst_clk), .d(request), .q(request_at_dst));
  sync_bits #(.WIDTH(1)) u_acknowledge_sync (.clk(src_clk), .d(acknowledge), .q(acknowledge_at_src));

  // capture and toggle when the last value has been taken
  always_ff @(posedge src_clk or posedge src_por) begin
    if (src_por) begin
      request <= 1'b0;
      pending <= 1'b0;
      hold    <= INIT;
    end else if (request == acknowledge_at_src && (src_send || pending)) begin
      request <= ~request;
      pending <= 1'b0;
      hold    <= src_data;
    end else if (src_send) begin
      pending <= 1'b1;
    end
  end

  // take the held value
  always_ff @(posedge dst_clk or posedge dst_por) begin
    if (dst_por) begin
      acknowledge <= 1'b0;
      dst_data    <= INIT;
      dst_update  <= 1'b0;
    end else begin
      dst_update <= 1'b0;
      if (request_at_dst != acknowledge) begin
        acknowledge <= request_at_dst;
        dst_data    <= hold;
        dst_update  <= 1'b1;
      end
    end
  end

endmodule
