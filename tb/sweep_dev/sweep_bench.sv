// Sweep engine bench

module sweep_bench;
  import policer_pkg::*;

  localparam int INDEX_BITS = 10;
  localparam int BUCKETS    = 1 << INDEX_BITS;
  localparam int INTERVAL   = 192;
  localparam int BACKLOG    = 16;
  localparam int MAX_ERRORS = 20;

  logic clk = 1'b0;
  logic por = 1'b1;
  logic rst = 1'b1;
  logic pause = 1'b0;
  logic init_start = 1'b0;
  logic table_invalidate = 1'b0;
  logic [22:0] init_committed = '0;
  logic [22:0] init_peak = '0;
  logic [PROFILE_BITS-1:0] init_profile = '0;
  logic [INDEX_BITS-1:0] init_first = '0;
  logic [INDEX_BITS:0] init_count = {1'b1, INDEX_BITS'(0)};
  logic mark_valid = 1'b0;

  logic                  init_busy, init_done, table_valid;
  logic [INDEX_BITS-1:0] sweep_index;
  logic [31:0]           sweep_passes;
  logic [LANES-1:0]      sweep_valid, sweep_offer, sweep_ready;
  lane_op_t              sweep_op [LANES];

  always #5 clk = ~clk;

  sweep_engine #(
    .INDEX_BITS     (INDEX_BITS),
    .VISIT_INTERVAL (INTERVAL),
    .BACKLOG        (BACKLOG)
  ) dut (.*);

  // error reporting
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
    if (errors >= MAX_ERRORS) begin
      $display("sweep_bench: FAIL, stopped after %0d errors", errors);
      $fatal(1);
    end
  endfunction

  // Lanes take an offer after a random wait. A blocked lane holds its wait, and a lane in reset
  // drops what it held, as the meter lane does with an operation it has not yet passed.
  int max_wait = 3;
  logic [LANES-1:0] blocked = '0;
  logic [LANES-1:0] holding = '0;
  int wait_left [LANES];

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    assign sweep_ready[k] = sweep_valid[k] && holding[k] && wait_left[k] == 0 && !blocked[k];

    always @(posedge clk) begin
      if (!sweep_valid[k]) begin
        holding[k] <= 1'b0;
      end else if (!holding[k]) begin
        holding[k]   <= 1'b1;
        wait_left[k] <= $urandom_range(max_wait, 0);
      end else if (sweep_ready[k]) begin
        holding[k] <= 1'b0;
      end else if (wait_left[k] != 0 && !blocked[k]) begin
        wait_left[k] <= wait_left[k] - 1;
      end
    end
  end

  // expectations, kept as the ports are sampled
  int       cycle = 0;
  int       sweep_next = 0;
  int       write_next = 0;
  int       write_first = 0;
  int       writes_seen = 0;
  int       passes = 0;
  int       sweep_offers = 0;
  int       ticks = 0;
  int       since_por = 0;
  int       last_offer_cycle = -1;
  bit       exact_spacing = 0;
  int       gap_checks = 0;
  int       busiest = 0;
  int       write_runs = 0;
  lane_op_t held [LANES];
  bit       outstanding [LANES];
  int       last_write [LANES];
  int       sweep_taken [BUCKETS];
  int       write_taken [BUCKETS];
  bit       was_rst = 1, was_pause = 0, was_busy = 0, was_done = 0, was_valid = 0;
  logic [22:0] expect_committed, expect_peak;
  logic [9:0]  expect_profile;

  function automatic void forget_all();
    sweep_next = 0;
    write_next = 0;
    passes = 0;
    sweep_offers = 0;
    ticks = 0;
    since_por = 0;
    last_offer_cycle = -1;
    for (int k = 0; k < LANES; k++) outstanding[k] = 0;
    for (int b = 0; b < BUCKETS; b++) sweep_taken[b] = 0;
  endfunction

  function automatic bit any_outstanding();
    for (int k = 0; k < LANES; k++) if (outstanding[k]) return 1;
    return 0;
  endfunction

  // position of a bucket in the range of the running initialisation
  function automatic int offset(input int bucket);
    return (bucket - write_first + BUCKETS) % BUCKETS;
  endfunction

  function automatic void check_place(input int k, input lane_op_t op);
    bucket_place_t place;
    place = bucket_hash(op.bucket);
    if (int'(op.bucket) >= BUCKETS) fail($sformatf("lane %0d offered bucket %0d beyond the index width", k, op.bucket));
    if (place.lane != LANE_BITS'(k)) fail($sformatf("bucket %0d offered on lane %0d, owner is %0d", op.bucket, k, place.lane));
    if (place.set != op.set || place.tag != op.tag) fail($sformatf("bucket %0d has set %0h tag %0h, hash gives %0h %0h",
                                                                   op.bucket, op.set, op.tag, place.set, place.tag));
    if (op.length != 0 || op.precolor != 0 || op.result_tag != 0 || op.timestamp != 0)
      fail($sformatf("bucket %0d offered with descriptor fields set", op.bucket));
  endfunction

  function automatic void new_offer(input int k, input lane_op_t op);
    check_place(k, op);
    if (op.kind == OP_SWEEP) begin
      if (was_busy) fail($sformatf("sweep visit to bucket %0d offered during bulk initialisation", op.bucket));
      if (was_pause) fail($sformatf("sweep visit to bucket %0d offered while paused", op.bucket));
      if (!was_valid) fail($sformatf("sweep visit to bucket %0d offered while the table is invalid", op.bucket));
      if (int'(op.bucket) != sweep_next) fail($sformatf("sweep offered bucket %0d, expected %0d", op.bucket, sweep_next));
      sweep_next = (int'(op.bucket) + 1) % BUCKETS;
      sweep_offers++;
      if (sweep_offers > ticks) fail($sformatf("%0d sweep visits offered after only %0d intervals", sweep_offers, ticks));
      if (exact_spacing && last_offer_cycle >= 0) begin
        gap_checks++;
        if (cycle - last_offer_cycle != INTERVAL)
          fail($sformatf("sweep visits %0d cycles apart, expected %0d", cycle - last_offer_cycle, INTERVAL));
      end
      last_offer_cycle = cycle;
    end else if (op.kind == OP_WRITE) begin
      if (!was_busy) fail($sformatf("write to bucket %0d offered outside bulk initialisation", op.bucket));
      if (was_pause) fail($sformatf("write to bucket %0d offered while paused", op.bucket));
      if (int'(op.bucket) != write_next) fail($sformatf("bulk write offered bucket %0d, expected %0d", op.bucket, write_next));
      if (offset(int'(op.bucket)) <= last_write[k])
        fail($sformatf("lane %0d wrote bucket %0d out of range order", k, op.bucket));
      if (op.write_committed != expect_committed || op.write_peak != expect_peak || op.write_profile != expect_profile)
        fail($sformatf("bulk write to bucket %0d carries the wrong default entry", op.bucket));
      write_next = (write_next + 1) % BUCKETS;
      writes_seen++;
      last_write[k] = offset(int'(op.bucket));
    end else begin
      fail($sformatf("lane %0d offered kind %0d", k, op.kind));
    end
  endfunction

  always @(posedge clk) begin
    int busy_lanes;
    logic [INDEX_BITS-1:0] bucket;
    cycle++;

    if (por) begin
      forget_all();
    end else begin
      // Count intervals from the release of power-on reset. The engine starts its own count a few
      // cycles later, so this bound is never tighter than the engine's.
      since_por++;
      if (since_por % INTERVAL == 0) ticks++;

      if (sweep_passes != 32'(passes)) fail($sformatf("pass count reads %0d, expected %0d", sweep_passes, passes));

      // valid/ready protocol per lane
      for (int k = 0; k < LANES; k++) begin
        if (rst && sweep_valid[k]) fail($sformatf("lane %0d offered an operation during core reset", k));
        if (!rst && sweep_offer[k] != sweep_valid[k])
          fail($sformatf("lane %0d unmasked offer differs from its offer outside core reset", k));
        if (sweep_valid[k]) begin
          if (!outstanding[k]) begin
            new_offer(k, sweep_op[k]);
            outstanding[k] = 1;
            held[k] = sweep_op[k];
          end else if (sweep_op[k] != held[k]) begin
            fail($sformatf("lane %0d changed its operation before it was taken", k));
          end
        end else if (outstanding[k] && !rst) begin
          fail($sformatf("lane %0d withdrew bucket %0d %s", k, held[k].bucket,
                         was_rst ? "in the first cycle after core reset" : "before it was taken"));
          outstanding[k] = 0;
        end
        if (sweep_valid[k] && sweep_ready[k]) begin
          bucket = INDEX_BITS'(sweep_op[k].bucket);
          outstanding[k] = 0;
          if (sweep_op[k].kind == OP_SWEEP) begin
            sweep_taken[bucket]++;
            if (int'(bucket) == BUCKETS - 1) passes++;
          end else begin
            write_taken[bucket]++;
            if (write_taken[bucket] != 1) fail($sformatf("bucket %0d written %0d times", bucket, write_taken[bucket]));
          end
        end
      end

      busy_lanes = 0;
      for (int k = 0; k < LANES; k++) busy_lanes += int'(outstanding[k] && held[k].kind == OP_WRITE);
      if (busy_lanes > busiest) busiest = busy_lanes;

      // The index moves as a visit is placed, one cycle ahead of its offer. A visit placed just as
      // core reset starts is offered only after the reset.
      if (int'(sweep_index) != sweep_next && !(rst && int'(sweep_index) == (sweep_next + 1) % BUCKETS))
        fail($sformatf("sweep index reads %0d, expected %0d", sweep_index, sweep_next));

      if (init_done && !was_done && init_busy) fail("done raised while still busy");
    end

    was_rst   = rst;
    was_pause = pause;
    was_busy  = init_busy;
    was_done  = init_done;
    was_valid = table_valid;
  end

  // Test steps act on the falling edge, clear of the monitor and the engine.
  task automatic run(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic power_on();
    por <= 1'b1;
    rst <= 1'b1;
    run(8);
    por <= 1'b0;
    run(4);
    rst <= 1'b0;
  endtask

  task automatic core_reset(input int cycles);
    rst <= 1'b1;
    run(cycles);
    rst <= 1'b0;
    @(negedge clk);
  endtask

  task automatic wait_quiet();
    int guard = 0;
    while (any_outstanding()) begin
      @(negedge clk);
      guard++;
      if (guard > 100_000) begin
        fail("lanes never drained");
        return;
      end
    end
  endtask

  task automatic make_valid();
    mark_valid <= 1'b1;
    @(negedge clk);
    mark_valid <= 1'b0;
    @(negedge clk);
    if (!table_valid && !init_busy) fail("table not valid after the mark");
  endtask

  // A range of count buckets from first, or the whole table when count is BUCKETS or more.
  int expect_writes = BUCKETS;

  task automatic start_range(input logic [22:0] committed, input logic [22:0] peak, input logic [9:0] profile,
                             input int first, input int count);
    bit valid_before;
    valid_before     = table_valid;
    init_first       <= INDEX_BITS'(first);
    init_count       <= count >= BUCKETS ? {1'b1, INDEX_BITS'(0)} : (INDEX_BITS + 1)'(count);
    init_committed   <= committed;
    init_peak        <= peak;
    init_profile     <= profile;
    expect_committed = committed;
    expect_peak      = peak;
    expect_profile   = profile;
    write_first      = first;
    write_next       = first;
    writes_seen      = 0;
    expect_writes    = count >= BUCKETS ? BUCKETS : count;
    for (int k = 0; k < LANES; k++) last_write[k] = -1;
    for (int b = 0; b < BUCKETS; b++) write_taken[b] = 0;
    @(negedge clk);
    init_start <= 1'b1;
    @(negedge clk);
    init_start <= 1'b0;
    if (init_done || !init_busy) fail("bulk initialisation did not start");
    if (count >= BUCKETS && table_valid) fail("whole-table initialisation left the table valid at its start");
    if (count < BUCKETS && table_valid != valid_before) fail("range initialisation changed the valid mark at its start");
  endtask

  task automatic start_init(input logic [22:0] committed, input logic [22:0] peak, input logic [9:0] profile);
    start_range(committed, peak, profile, 0, BUCKETS);
  endtask

  task automatic wait_done(input int limit, input bit expect_valid = 1'b1);
    int guard = 0;
    while (!init_done) begin
      @(negedge clk);
      guard++;
      if (guard > limit) begin
        fail("bulk initialisation never finished");
        return;
      end
    end
    write_runs++;
    if (writes_seen != expect_writes)
      fail($sformatf("bulk initialisation done after %0d of %0d writes", writes_seen, expect_writes));
    for (int k = 0; k < LANES; k++)
      if (outstanding[k] && held[k].kind == OP_WRITE) fail($sformatf("done with a write still waiting on lane %0d", k));
    for (int b = 0; b < BUCKETS; b++) begin
      int expected;
      expected = int'(offset(b) < expect_writes);
      if (write_taken[b] != expected)
        fail($sformatf("bucket %0d written %0d times by the bulk initialisation, expected %0d", b, write_taken[b], expected));
    end
    if (table_valid != expect_valid) fail($sformatf("table valid is %0d after bulk initialisation", table_valid));
    $display("sweep_bench: bulk initialisation %0d done after %0d cycles", write_runs, guard);
  endtask

  // Every bucket below the sweep index has one more visit than those above it.
  task automatic check_coverage(input string when);
    wait_quiet();
    for (int b = 0; b < BUCKETS; b++) begin
      if (sweep_taken[b] != passes + int'(b < sweep_next))
        fail($sformatf("%s: bucket %0d visited %0d times, expected %0d", when, b, sweep_taken[b],
                       passes + int'(b < sweep_next)));
    end
    $display("sweep_bench: %s, %0d passes and %0d visits covered", when, passes, sweep_offers);
  endtask

  initial begin
    int seed, index_before;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("sweep_bench: %0d buckets, one visit per %0d cycles, seed %0d", BUCKETS, INTERVAL, seed);

    power_on();
    if (table_valid || init_done || init_busy) fail("table state not cleared at power-on");
    run(4 * INTERVAL);
    if (sweep_offers != 0) fail("sweep visits offered before the table was marked valid");
    make_valid();

    $display("sweep_bench: spacing with lanes that take at once");
    max_wait = 0;
    exact_spacing = 1;
    run(60 * INTERVAL);
    exact_spacing = 0;
    if (gap_checks < 50) fail($sformatf("only %0d gaps checked", gap_checks));

    $display("sweep_bench: back-pressure, long holds on single lanes");
    max_wait = 300;
    for (int round = 0; round < 60; round++) begin
      blocked[$urandom_range(LANES - 1, 0)] <= 1'b1;
      run($urandom_range(6000, 500));
      blocked <= '0;
      run($urandom_range(3000, 500));
    end
    max_wait = 2;
    run(BACKLOG * INTERVAL);
    check_coverage("after back-pressure");
    if (passes < 1) fail("no pass completed under back-pressure");

    $display("sweep_bench: spacing restored after the backlog drains");
    gap_checks = 0;
    last_offer_cycle = -1;
    max_wait = 0;
    exact_spacing = 1;
    run(20 * INTERVAL);
    exact_spacing = 0;
    if (gap_checks < 15) fail($sformatf("only %0d gaps checked after back-pressure", gap_checks));

    $display("sweep_bench: core reset with a visit waiting");
    max_wait = 0;
    @(negedge clk iff sweep_valid != '0);
    blocked <= sweep_valid;
    run(3);
    index_before = int'(sweep_index);
    core_reset(16);
    if (int'(sweep_index) != index_before) fail($sformatf("sweep index %0d became %0d across core reset",
                                                          index_before, sweep_index));
    if (sweep_valid == '0) fail("waiting visit not offered in the first cycle after core reset");
    blocked <= '0;
    run(10 * INTERVAL);
    if (int'(sweep_index) < index_before) fail("sweep restarted after core reset");
    for (int n = 0; n < 8; n++) begin
      run($urandom_range(INTERVAL * 3, 1));
      core_reset($urandom_range(40, 1));
    end
    check_coverage("after core resets");

    $display("sweep_bench: pause");
    pause <= 1'b1;
    run(30 * INTERVAL);
    pause <= 1'b0;
    run(4 * INTERVAL);

    $display("sweep_bench: bulk initialisation with lanes that take within 30 cycles");
    busiest = 0;
    max_wait = 30;
    start_init(23'h12345, 23'h54321, 10'h2A5);
    wait_done(200_000);
    if (busiest < 6) fail($sformatf("at most %0d lanes written at once", busiest));
    $display("sweep_bench: %0d lanes written at once at most", busiest);

    // Start with a full backlog of sweep visits, which must still wait for the end.
    $display("sweep_bench: bulk initialisation under back-pressure, core reset and a second start");
    pause <= 1'b1;
    run((BACKLOG + 2) * INTERVAL);
    pause <= 1'b0;
    max_wait = 40;
    start_init(23'h7FFFFF, 23'h000001, 10'h3FF);
    run(2000);
    blocked[5] <= 1'b1;
    run(3000);
    core_reset(16);
    blocked <= '0;
    init_committed <= 23'h1;
    init_start <= 1'b1;
    @(negedge clk);
    init_start <= 1'b0;
    pause <= 1'b1;
    run(1000);
    pause <= 1'b0;
    wait_done(2_000_000);

    $display("sweep_bench: invalidation during bulk initialisation");
    max_wait = 5;
    start_init(23'h00FFFF, 23'h0FFFFF, 10'h001);
    run(1500);
    table_invalidate <= 1'b1;
    @(negedge clk);
    table_invalidate <= 1'b0;
    @(negedge clk);
    if (init_busy || init_done || table_valid) fail("invalidation left the bulk initialisation running or the table valid");
    wait_quiet();
    start_init(23'h000100, 23'h000200, 10'h010);
    wait_done(400_000);
    if (write_runs != 3) fail($sformatf("%0d bulk initialisations completed, expected 3", write_runs));

    $display("sweep_bench: ranges, wrapping past the last bucket, on a valid and an invalid table");
    max_wait = 10;
    start_range(23'h000321, 23'h000654, 10'h0C3, BUCKETS - 37, 300);
    wait_done(100_000, 1'b1);
    start_range(23'h000001, 23'h000002, 10'h003, 5, 0);
    wait_done(1_000, 1'b1);
    table_invalidate <= 1'b1;
    @(negedge clk);
    table_invalidate <= 1'b0;
    wait_quiet();
    start_range(23'h0000AA, 23'h0000BB, 10'h0CC, 77, BUCKETS - 1);
    wait_done(400_000, 1'b0);
    run(4 * INTERVAL);
    make_valid();

    $display("sweep_bench: sweep resumes after bulk initialisation");
    max_wait = 20;
    run(BUCKETS * INTERVAL + 40 * INTERVAL);
    check_coverage("after a further pass");

    $display("sweep_bench: power-on reset mid-pass");
    power_on();
    run(2);
    if (sweep_index != 0 || sweep_passes != 0 || table_valid || init_done)
      fail("power-on reset left the sweep or table state");
    make_valid();
    max_wait = 0;
    run(5 * INTERVAL);
    check_coverage("after power-on reset");

    if (errors != 0) begin
      $display("sweep_bench: FAIL, %0d errors", errors);
      $fatal(1);
    end
    $display("sweep_bench: PASS after %0d cycles", cycle);
    $finish;
  end

  initial begin
    #100ms;
    $display("sweep_bench: FAIL, time-out");
    $fatal(1);
  end

endmodule
