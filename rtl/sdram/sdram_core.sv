// SDRAM channel logic

module sdram_core
  import policer_pkg::*;
#(
  parameter int INIT_WAIT    = 25_000,
  parameter int READ_CAPTURE = 4
) (
  // core side
  input  logic        clk,
  input  logic        rst,
  input  logic [3:0]  req_valid,
  output logic [3:0]  req_ready,
  input  sdram_req_t  req [4],
  output logic [3:0]  cpl_valid,
  output sdram_cpl_t  cpl,
  output logic [EPOCH_BITS-1:0] epoch,
  output logic        init_done,

  // sdram side
  input  logic        sdram_clk,
  input  logic        sdram_rst,
  input  logic        por,
  output logic        sd_rst,

  // fabric side of the pin registers
  output logic        io_cke,
  output logic        io_cs_n,
  output logic        io_ras_n,
  output logic        io_cas_n,
  output logic        io_we_n,
  output logic [1:0]  io_ba,
  output logic [12:0] io_a,
  output logic [3:0]  io_dqm,
  output logic [31:0] io_dq_out,
  output logic        io_dq_oe,
  input  logic [31:0] io_dq_in
);

  localparam int REQ_BITS   = $bits(sdram_req_t);
  localparam int CPL_BITS   = $bits(sdram_cpl_t);
  localparam int DEPTH_LOG2 = 4;

  // ---------------------------------------------------------------------------------------
  // arbitrate the lanes

  logic [1:0]  grant;
  logic [1:0]  grant_next;
  logic        req_take;
  logic        req_staged;
  logic        req_room;
  sdram_req_t  req_chosen;
  logic [DEPTH_LOG2:0] req_level;

  // The grant is a register, so the request mux has a settled select and req_ready does not
  // depend on any req_valid. When the granted lane is idle, the grant moves to the next valid
  // lane, which costs that lane one cycle.
  always_comb begin
    grant_next = grant;
    for (int step = 3; step >= 0; step--) begin
      if (req_valid[grant + 2'(1 + step)]) grant_next = grant + 2'(1 + step);
    end
  end

  assign req_take = req_valid[grant] && req_ready[grant];

  // Stage a taken request in a register before the FIFO, and keep req_ready in registers, so the
  // paths from the lanes end here in flip-flops. The room check counts the staged request and
  // assumes a transfer in every cycle that was ready, and it sees the read side late, so the FIFO
  // never fills under a write.
  assign req_room = 32'(req_level) + 32'(req_staged) + 32'(|req_ready) + 1 <= (1 << DEPTH_LOG2);

  // A request taken in the first cycle of a core reset was granted before it, and its lane counts
  // it as sent, so it is staged whatever the reset.
  always_ff @(posedge clk) begin
    req_staged <= req_take;

    if (rst) begin
      grant      <= '0;
      req_ready  <= '0;
    end else begin
      req_ready  <= '0;
      if (!req_valid[grant] || req_take) begin
        grant <= grant_next;
        req_ready[grant_next] <= req_room;
      end else begin
        req_ready[grant] <= req_room;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (req_take) begin
      req_chosen      <= req[grant];
      req_chosen.lane <= grant;
    end
  end

  // ---------------------------------------------------------------------------------------
  // cross the clock domains

  logic              req_full;
  logic              req_empty;
  logic              req_pop;
  logic [REQ_BITS-1:0] req_head;
  logic              cpl_push;
  logic [CPL_BITS-1:0] cpl_write_data;
  logic [DEPTH_LOG2:0] cpl_level;
  logic              cpl_empty;
  logic              cpl_pop;
  logic [CPL_BITS-1:0] cpl_head;

  // power-on reset for each clock of the channel
  logic core_por, sd_por;

  reset_sync #(.STAGES(2)) u_core_por  (.clk(clk),       .rst_in(por), .rst_out(core_por));
  reset_sync #(.STAGES(2)) u_sdram_por (.clk(sdram_clk), .rst_in(por), .rst_out(sd_por));

  // The FIFO pointers are cleared only by power-on reset. Each side stops using its port while its
  // own domain is in reset, so a reset of either domain alone leaves the queued entries in place.
  async_fifo #(.WIDTH(REQ_BITS), .DEPTH_LOG2(DEPTH_LOG2)) u_req_fifo (
    .wr_clk   (clk),
    .wr_por   (core_por),
    .wr_en    (req_staged),
    .wr_data  (req_chosen),
    .wr_full  (req_full),
    .wr_level (req_level),
    .rd_clk   (sdram_clk),
    .rd_por   (sd_por),
    .rd_en    (req_pop),
    .rd_data  (req_head),
    .rd_empty (req_empty),
    .rd_level ()
  );

  async_fifo #(.WIDTH(CPL_BITS), .DEPTH_LOG2(DEPTH_LOG2)) u_cpl_fifo (
    .wr_clk   (sdram_clk),
    .wr_por   (sd_por),
    .wr_en    (cpl_push),
    .wr_data  (cpl_write_data),
    .wr_full  (),
    .wr_level (cpl_level),
    .rd_clk   (clk),
    .rd_por   (core_por),
    .rd_en    (cpl_pop),
    .rd_data  (cpl_head),
    .rd_empty (cpl_empty),
    .rd_level ()
  );

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (req_staged && req_full) $error("request staged into a full FIFO");
  end
`endif

  // ---------------------------------------------------------------------------------------
  // route completions to the lanes

  sdram_cpl_t cpl_next;

  assign cpl_next = sdram_cpl_t'(cpl_head);
  assign cpl_pop  = !cpl_empty && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      cpl_valid <= '0;
    end else begin
      cpl_valid <= '0;
      if (cpl_pop) cpl_valid[cpl_next.lane] <= 1'b1;
    end
    if (cpl_pop) cpl <= cpl_next;
  end

  // ---------------------------------------------------------------------------------------
  // reset the sdram domain and count epochs

  logic [EPOCH_BITS-1:0] sd_epoch;
  logic [EPOCH_BITS-1:0] sd_epoch_gray;
  logic       sd_rst_seen;
  logic       sd_init_done;

  reset_sync u_reset (.clk(sdram_clk), .rst_in(sdram_rst || por), .rst_out(sd_rst));

  // The epoch counts sdram reset releases and is cleared only by power-on reset. A Gray copy
  // crosses to the core, which is safe because it moves by one step per release.
  always_ff @(posedge sdram_clk or posedge sd_por) begin
    if (sd_por) begin
      sd_epoch      <= '0;
      sd_epoch_gray <= '0;
      sd_rst_seen   <= 1'b1;
    end else begin
      sd_rst_seen <= sd_rst;
      if (sd_rst_seen && !sd_rst) sd_epoch <= sd_epoch + 1'b1;
      sd_epoch_gray <= sd_epoch ^ (sd_epoch >> 1);
    end
  end

  logic [EPOCH_BITS-1:0] epoch_gray_core;
  logic [EPOCH_BITS-1:0] epoch_core;
  logic                  init_done_core;

  sync_bits #(.WIDTH(EPOCH_BITS)) u_epoch_sync (.clk(clk), .d(sd_epoch_gray), .q(epoch_gray_core));
  sync_bits #(.WIDTH(1))          u_init_sync  (.clk(clk), .d(sd_init_done), .q(init_done_core));

  // convert the Gray epoch back to binary
  always_comb begin
    epoch_core[EPOCH_BITS-1] = epoch_gray_core[EPOCH_BITS-1];
    for (int i = EPOCH_BITS - 2; i >= 0; i--) epoch_core[i] = epoch_core[i+1] ^ epoch_gray_core[i];
  end

  always_ff @(posedge clk) begin
    epoch     <= epoch_core;
    init_done <= init_done_core;
  end

  // ---------------------------------------------------------------------------------------
  // run the controller

  sdram_cpl_t  cpl_out;

  assign cpl_write_data = cpl_out;

  sdram_ctrl #(
    .INIT_WAIT      (INIT_WAIT),
    .READ_CAPTURE   (READ_CAPTURE),
    .CPL_DEPTH_LOG2 (DEPTH_LOG2)
  ) u_ctrl (
    .clk       (sdram_clk),
    .rst       (sd_rst),
    .por       (sd_por),
    .epoch     (sd_epoch),
    .init_done (sd_init_done),
    .req_empty (req_empty),
    .req_head  (sdram_req_t'(req_head)),
    .req_pop   (req_pop),
    .cpl_push  (cpl_push),
    .cpl_data  (cpl_out),
    .cpl_level (cpl_level),
    .io_cke    (io_cke),
    .io_cs_n   (io_cs_n),
    .io_ras_n  (io_ras_n),
    .io_cas_n  (io_cas_n),
    .io_we_n   (io_we_n),
    .io_ba     (io_ba),
    .io_a      (io_a),
    .io_dqm    (io_dqm),
    .io_dq_out (io_dq_out),
    .io_dq_oe  (io_dq_oe),
    .io_dq_in  (io_dq_in)
  );

endmodule
