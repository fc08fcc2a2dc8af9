// Lane cache write-back walk

module lane_flush
  import policer_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,

  input  logic                           start,
  input  logic                           drop,
  input  logic                           idle,
  output logic                           dropping,

  // tag and data RAM read ports, taken over while reading is set
  output logic                           reading,
  output logic [SET_BITS-1:0]            tag_set,
  input  logic [WAYS-1:0]                tag_valid,
  input  logic [WAYS-1:0][TAG_BITS-1:0]  tag_value,
  output logic [SET_BITS+1:0]            read_address,

  // write-back buffer
  input  logic                           slot_free,
  output logic                           take,
  output logic [SET_BITS+TAG_BITS-1:0]   take_place,
  output logic                           load,

  input  logic                           writes_open,
  input  logic                           results_open,
  output logic                           done
);

  typedef enum logic [2:0] {
    WALK_WAIT,
    WALK_TAGS,
    WALK_LATCH,
    WALK_WAYS,
    WALK_FINISH,
    WALK_DONE,
    WALK_DROP
  } walk_e;

  walk_e                         state;
  logic [SET_BITS-1:0]           set;
  logic [WAYS-1:0]               ways_left;
  logic [WAYS-1:0][TAG_BITS-1:0] tags;
  logic [WAYS-1:0]               way_first;
  logic [1:0]                    way;

  // pick the lowest valid way left in the set
  assign way_first = ways_left & ~(ways_left - 1'b1);
  assign way       = {way_first[3] | way_first[2], way_first[3] | way_first[1]};

  assign tag_set      = set;
  assign read_address = {set, way};
  assign take         = state == WALK_WAYS && ways_left != '0 && slot_free;
  assign take_place   = {set, tags[way]};
  assign done         = state == WALK_DONE || (state == WALK_DROP && idle && !results_open);

  always_ff @(posedge clk) begin
    if (rst) load <= 1'b0;
    else     load <= take;
  end

  // Walk every set once, then wait for the writes and results to leave. A forced drain abandons
  // the walk and waits only until the lane has answered everything that it holds. The RAM read
  // addresses are switched by a register of their own, to keep the state decode off their paths.
  always_ff @(posedge clk) begin
    if (rst) begin
      state     <= WALK_WAIT;
      set       <= '0;
      ways_left <= '0;
      reading   <= 1'b0;
      dropping  <= 1'b0;
    end else if (drop) begin
      state     <= WALK_DROP;
      reading   <= 1'b0;
      dropping  <= 1'b1;
    end else begin
      case (state)
        WALK_WAIT: begin
          if (start && idle) begin
            state   <= WALK_TAGS;
            reading <= 1'b1;
          end
        end
        WALK_TAGS:   state <= WALK_LATCH;
        WALK_LATCH: begin
          ways_left <= tag_valid;
          tags      <= tag_value;
          state     <= WALK_WAYS;
        end
        WALK_WAYS: begin
          if (take) ways_left <= ways_left & ~way_first;
          if (ways_left == '0 || (take && ways_left == way_first)) begin
            set     <= set + 1'b1;
            state   <= set == '1 ? WALK_FINISH : WALK_TAGS;
            reading <= set != '1;
          end
        end
        WALK_FINISH: if (!writes_open && !results_open) state <= WALK_DONE;
        default: ;
      endcase
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst && state != WALK_WAIT && !start) $error("cache walk running without a drain");
    if (!rst && reading && !idle) $error("cache walk running while the lane holds work");
  end
`endif

endmodule
