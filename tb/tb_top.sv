// Policer top-level testbench

`timescale 1ps/1ps

module tb_top;

  import tb_pkg::*;

  // board clock and reset
  logic osc_25m = 1'b0;
  logic rst_n   = 1'b0;
  wire  irq_n;
  real  osc_ppm = 0.0;

  always begin
    #(20_000.0 / (1.0 + osc_ppm * 1.0e-6));
    osc_25m = ~osc_25m;
  end

  // links
  wire        rx_clk_p;
  wire [15:0] rx_data_p;
  wire        tx_clk_p;
  wire [7:0]  tx_data_p;

  // SDRAM channels
  wire        sda_clk, sda_cke, sda_cs_n, sda_ras_n, sda_cas_n, sda_we_n;
  wire [1:0]  sda_ba;
  wire [12:0] sda_a;
  wire [3:0]  sda_dqm;
  wire [31:0] sda_dq;
  wire        sdb_clk, sdb_cke, sdb_cs_n, sdb_ras_n, sdb_cas_n, sdb_we_n;
  wire [1:0]  sdb_ba;
  wire [12:0] sdb_a;
  wire [3:0]  sdb_dqm;
  wire [31:0] sdb_dq;

  // host and flash
  wire        qspi_sclk, qspi_cs_n;
  wire [3:0]  qspi_io;
  wire        flash_cs_n;
  wire [3:0]  flash_io;

  policer_top dut (
    .osc_25m  (osc_25m),
    .rst_n    (rst_n),
    .irq_n    (irq_n),
    .rx_clk_p (rx_clk_p),
    .rx_data_p(rx_data_p),
    .tx_clk_p (tx_clk_p),
    .tx_data_p(tx_data_p),
    .sda_clk  (sda_clk),
    .sda_cke  (sda_cke),
    .sda_cs_n (sda_cs_n),
    .sda_ras_n(sda_ras_n),
    .sda_cas_n(sda_cas_n),
    .sda_we_n (sda_we_n),
    .sda_ba   (sda_ba),
    .sda_a    (sda_a),
    .sda_dqm  (sda_dqm),
    .sda_dq   (sda_dq),
    .sdb_clk  (sdb_clk),
    .sdb_cke  (sdb_cke),
    .sdb_cs_n (sdb_cs_n),
    .sdb_ras_n(sdb_ras_n),
    .sdb_cas_n(sdb_cas_n),
    .sdb_we_n (sdb_we_n),
    .sdb_ba   (sdb_ba),
    .sdb_a    (sdb_a),
    .sdb_dqm  (sdb_dqm),
    .sdb_dq   (sdb_dq),
    .qspi_sclk(qspi_sclk),
    .qspi_cs_n(qspi_cs_n),
    .qspi_io  (qspi_io),
    .flash_cs_n(flash_cs_n),
    .flash_io (flash_io)
  );

  dpu_model u_dpu (
    .rx_clk_p (rx_clk_p),
    .rx_data_p(rx_data_p),
    .tx_clk_p (tx_clk_p),
    .tx_data_p(tx_data_p)
  );

  sdram_model #(.NAME("sdram_a")) u_sdram_a (
    .clk(sda_clk), .cke(sda_cke), .cs_n(sda_cs_n), .ras_n(sda_ras_n), .cas_n(sda_cas_n),
    .we_n(sda_we_n), .ba(sda_ba), .a(sda_a), .dqm(sda_dqm), .dq(sda_dq)
  );

  sdram_model #(.NAME("sdram_b")) u_sdram_b (
    .clk(sdb_clk), .cke(sdb_cke), .cs_n(sdb_cs_n), .ras_n(sdb_ras_n), .cas_n(sdb_cas_n),
    .we_n(sdb_we_n), .ba(sdb_ba), .a(sdb_a), .dqm(sdb_dqm), .dq(sdb_dq)
  );

  host_model u_host (
    .qspi_sclk(qspi_sclk),
    .qspi_cs_n(qspi_cs_n),
    .qspi_io  (qspi_io)
  );

  // board pull-ups
  pullup (irq_n);
  pullup p_qspi_io [3:0] (qspi_io);

  // The flash clock leaves through USRMCLK and has no port, so the model takes it from the
  // input of that cell.
  wire flash_sclk = dut.u_flash_clock.USRMCLKI & !dut.u_flash_clock.USRMCLKTS;

  flash_model u_flash (
    .sclk(flash_sclk),
    .cs_n(flash_cs_n),
    .io  (flash_io)
  );

`ifdef TB_PORT_TOGGLE
  // port toggles for the coverage report
  // Each run writes the bits that rose and fell beside its coverage file, and
  // tb/line_coverage.py merges them over the test list.
  typedef struct {
    string name;
    int    width;
  } port_field_t;

  localparam int PORT_BITS = 4 + 16 + 1 + 8 + 2 * 57 + 6 + 5;

  wire [PORT_BITS-1:0] port_bits = {osc_25m, rst_n, irq_n, rx_clk_p, rx_data_p, tx_clk_p, tx_data_p,
    sda_clk, sda_cke, sda_cs_n, sda_ras_n, sda_cas_n, sda_we_n, sda_ba, sda_a, sda_dqm, sda_dq,
    sdb_clk, sdb_cke, sdb_cs_n, sdb_ras_n, sdb_cas_n, sdb_we_n, sdb_ba, sdb_a, sdb_dqm, sdb_dq,
    qspi_sclk, qspi_cs_n, qspi_io, flash_cs_n, flash_io};

  port_field_t port_fields [] = '{
    '{"osc_25m", 1}, '{"rst_n", 1}, '{"irq_n", 1}, '{"rx_clk_p", 1}, '{"rx_data_p", 16},
    '{"tx_clk_p", 1}, '{"tx_data_p", 8},
    '{"sda_clk", 1}, '{"sda_cke", 1}, '{"sda_cs_n", 1}, '{"sda_ras_n", 1}, '{"sda_cas_n", 1},
    '{"sda_we_n", 1}, '{"sda_ba", 2}, '{"sda_a", 13}, '{"sda_dqm", 4}, '{"sda_dq", 32},
    '{"sdb_clk", 1}, '{"sdb_cke", 1}, '{"sdb_cs_n", 1}, '{"sdb_ras_n", 1}, '{"sdb_cas_n", 1},
    '{"sdb_we_n", 1}, '{"sdb_ba", 2}, '{"sdb_a", 13}, '{"sdb_dqm", 4}, '{"sdb_dq", 32},
    '{"qspi_sclk", 1}, '{"qspi_cs_n", 1}, '{"qspi_io", 4}, '{"flash_cs_n", 1}, '{"flash_io", 4}};

  logic [PORT_BITS-1:0] port_rose = '0, port_fell = '0, port_before;
  bit                   port_started = 1'b0;

  // count changes from the values at 1 ns
  always @(port_bits) begin
    if (port_started) begin
      port_rose |= port_bits & ~port_before;
      port_fell |= ~port_bits & port_before;
    end
    port_before = port_bits;
  end

  initial begin
    int total = 0;
    foreach (port_fields[f]) total += port_fields[f].width;
    if (total != PORT_BITS) $fatal(1, "port toggles: %0d named bits against %0d", total, PORT_BITS);
    #(1ns);
    port_before = port_bits;
    port_started = 1'b1;
  end

  // write one line per port bit: name, bit, rose, fell
  final begin
    string coverage_file;
    int    handle, position;
    if ($value$plusargs("verilator+coverage+file+%s", coverage_file)) begin
      handle = $fopen({coverage_file, ".ports"}, "w");
      position = PORT_BITS;
      foreach (port_fields[f]) begin
        for (int b = port_fields[f].width - 1; b >= 0; b--) begin
          position--;
          $fdisplay(handle, "%s %0d %0d %0d", port_fields[f].name, b, port_rose[position], port_fell[position]);
        end
      end
      $fclose(handle);
    end
  end
`endif

`ifndef TB_NETLIST
  // delay taps at the end of each load
  // An rx reset clears the delay taps, and training counts every step from tap 0, so every pair's
  // delay line must hold tap 0 when its load is released.
  for (genvar p = 0; p < 16; p++) begin : g_tap_check
    always @(posedge dut.u_rx_link.delay_loadn) begin
      if (dut.u_rx_link.u_phy.g_pair[p].u_delay.tap != 0)
        tbc_error($sformatf("receive pair %0d holds delay tap %0d when its load is released, not 0", p,
                            dut.u_rx_link.u_phy.g_pair[p].u_delay.tap));
    end
  end
`endif

  // lane entries from each lane's trace port
  int          init_writes = 0;
  longint      lane_entries = 0;
  int unsigned lane_stamp [8];
  realtime     lane_stamp_time [8];
  int          park_max [8];
  int          miss_max [8];
  longint      double_results = 0;

  // highest occupancies since the test last cleared them, and core cycles that hand two results
  // to the transmitter
  always @(posedge dut.u_core.g_lane[0].u_lane.clk) begin
    for (int i = 0; i < 8; i++) begin
      if (int'(dut.u_core.park_level[i]) > park_max[i]) park_max[i] = int'(dut.u_core.park_level[i]);
      if (int'(dut.u_core.miss_level[i]) > miss_max[i]) miss_max[i] = int'(dut.u_core.miss_level[i]);
    end
    if (dut.res_valid == 2'b11 && dut.res_ready) double_results++;
  end

  for (genvar i = 0; i < 8; i++) begin : g_trace
    always @(posedge dut.u_core.g_lane[i].u_lane.clk) begin
      if (dut.u_core.g_lane[i].u_lane.trace_valid) begin
        policer_pkg::lane_op_t op;
        op = dut.u_core.g_lane[i].u_lane.trace_op;
        lane_stamp[i] = op.timestamp;
        lane_stamp_time[i] = $realtime;
        lane_entries++;

        // A bulk initialisation writes through the sweep port with tag 0, which the DPU model
        // never uses. The write sets the entry as a table write does and gives no result.
        if (op.kind == policer_pkg::OP_WRITE && op.result_tag == 24'd0) begin
          init_writes++;
          tbc_preload(int'(op.bucket), longint'(op.write_committed) << 16, longint'(op.write_peak) << 16,
                      int'(op.timestamp), int'(op.write_profile));
        end else begin
          tbc_lane_entry(i, int'(op.kind), int'(op.bucket), int'(op.set), int'(op.tag), int'(op.length),
                         int'(op.precolor), int'(op.result_tag), int'(op.write_committed),
                         int'(op.write_peak), int'(op.write_profile), int'(op.timestamp));
        end
      end
    end
  end

  `include "common.svh"
  `include "core_reset_tests.svh"
  `include "basic_tests.svh"
  `include "error_tests.svh"
  `include "reset_tests.svh"
  `include "table_tests.svh"
  `include "full_tests.svh"
  `include "port_reset_tests.svh"
  `include "flash_tests.svh"
  `include "host_tests.svh"
  `include "statistics_tests.svh"
  `include "epoch_tests.svh"
  `include "lane_rule_tests.svh"
  `include "link_defect_tests.svh"
  `include "core_defect_tests.svh"
  `include "rx_reset_edge_tests.svh"
  `include "flag_expiry_tests.svh"

  // Seven buckets of lane 6 set 45 take turns, so with four ways nearly every visit evicts one
  // bucket and refills another. Background traffic keeps both channels busy, and an sdram reset
  // lands while the write-backs of the set are in flight. Four rivals in the set evict the seven
  // at the end, so the final reads fetch every one of them from SDRAM.
  task automatic test_evict_refill_under_reset();
    int     buckets [$], members [$], rivals [$], background [$];
    int     lose_writeback;
    longint writes_start;
    bit     seen;

    set_buckets(buckets, 6, 45, 11, 0);
    members = buckets[0:6];
    rivals = buckets[7:10];
    spread_buckets(background, 3, 27000);
    progress($sformatf("buckets %p share lane 6 set 45, rivals %p", members, rivals));
    allow_refresh_pause();

    // undo one write-back on request
    lose_writeback = 0;
    void'($value$plusargs("lose_writeback=%d", lose_writeback));
    if (lose_writeback > 0) fork undo_writeback(members[0], lose_writeback); join_none

    // Give every other bucket the slow profile 2. Its tokens barely refill between visits, so
    // a stale copy in SDRAM shows in the next result.
    foreach (members[i]) u_dpu.push_write(members[i], 1200 + 300 * i, 2500 + 400 * i, (i % 2 == 0) ? 2 : 1);
    evict_rounds(members, background, 12);

    // Reset the sdram domain once channel B is writing back while lane 6 still has fills open.
    // How many write-backs the rounds make depends on the lane's issue order, so the trigger
    // waits for the state rather than for a count.
    writes_start = u_sdram_b.writes;
    seen = 1'b0;
    for (int i = 0; i < 5000 && !seen; i++) begin
      #(10ns);
      seen = u_sdram_b.writes >= writes_start + 4 && dut.u_core.g_lane[6].u_lane.miss_level != 0;
    end
    check(seen, "channel B wrote back fewer than 4 entries with lane 6 missing within 50 us");
    #($urandom_range(800, 100) * 1ns);
    progress($sformatf("sdram reset after %0d channel B writes, lane 6 has %0d fills open",
                       u_sdram_b.writes - writes_start, dut.u_core.g_lane[6].u_lane.miss_level));
    write_control(32'h1);
    #(2us);
    write_control(32'h0);
    wait_sdram_ready(400us);

    // more rounds after the reset
    evict_rounds(members, background, 12);
    wait_drained("rounds");

    // evict the seven and let their write-backs complete
    foreach (rivals[i]) u_dpu.push_descriptor(rivals[i], 64, 0);
    wait_drained("rivals");
    #(5us);
  endtask

  function automatic void evict_rounds(input int members [$], input int background [$], input int rounds);
    for (int round = 0; round < rounds; round++) begin
      foreach (members[i]) begin
        u_dpu.push_descriptor(members[i], random_length(), random_precolor());
        if (i % 3 == 0) u_dpu.push_descriptor(members[i], 64, 0);
      end
      send_random(6, background);
    end
  endfunction

  // Put the bucket's SDRAM entry back to its previous content after its count-th write-back has
  // landed, as if the controller had lost that write.
  task automatic undo_writeback(input int bucket, input int count);
    int           index;
    logic [127:0] previous;

    index = tbc_entry_index_of(bucket);
    previous = u_sdram_b.backdoor_read_entry(index);
    while (count > 0) begin
      @(posedge sdb_clk);
      if (u_sdram_b.backdoor_read_entry(index) != previous) begin
        // wait for the whole burst
        repeat (4) @(posedge sdb_clk);
        count--;
        if (count == 0) begin
          u_sdram_b.backdoor_write_entry(index, previous);
          progress($sformatf("write-back of bucket %0d undone in SDRAM", bucket));
        end else begin
          previous = u_sdram_b.backdoor_read_entry(index);
        end
      end
    end
  endtask

  // test selection
  // Each test runs in an initial block of its own. Verilator turns each block into its own
  // coroutine, which the output split can place in its own file, while one case statement over
  // every test became a single function of 7 MB that one compiler job had to take whole.
  event start_test;
  bit   test_found = 1'b0;
  bit   test_done = 1'b0;

`define TB_TEST(name) \
  initial begin \
    @(start_test); \
    if (test_name == `"name`") begin \
      test_found = 1'b1; \
      test_``name(); \
      test_done = 1'b1; \
    end \
  end

  `TB_TEST(smoke)
  `TB_TEST(short_frames)
  `TB_TEST(stalls)
  `TB_TEST(crc_errors)
  `TB_TEST(crc_storm)
  `TB_TEST(result_frame_corruption)
  `TB_TEST(result_header_corruption)
  `TB_TEST(lost_forwarded_clock)
  `TB_TEST(malformed_frames)
  `TB_TEST(sdram_reset_mid_traffic)
  `TB_TEST(tx_reset_mid_traffic)
  `TB_TEST(first_cycle_after_reset)
  `TB_TEST(power_on_reset_mid_traffic)
  `TB_TEST(core_reset_mid_traffic)
  `TB_TEST(core_reset_forced_drain)
  `TB_TEST(core_reset_emptied_buckets)
  `TB_TEST(core_reset_sweep_coverage)
  `TB_TEST(core_reset_first_cycle)
  `TB_TEST(set_thrash_parked)
  `TB_TEST(hot_bucket_miss)
  `TB_TEST(commands_under_backpressure)
  `TB_TEST(table_write_then_descriptor)
  `TB_TEST(ecc_single_double)
  `TB_TEST(lane_alias)
  `TB_TEST(reserved_commands)
  `TB_TEST(sweep_coverage)
  `TB_TEST(long_outage_sweep)
  `TB_TEST(result_rate_full_load)
  `TB_TEST(poison_plus_single_error)
  `TB_TEST(statistics_counters)
  `TB_TEST(evict_refill_under_reset)
  `TB_TEST(qspi_reset_edges)
  `TB_TEST(rx_reset_refuses_frames)
  `TB_TEST(tx_reset_port_closed)
  `TB_TEST(sdram_reset_port_closed)
  `TB_TEST(sdram_reset_burst)
  `TB_TEST(flash_update)
  `TB_TEST(register_map)
  `TB_TEST(interrupt_sources)
  `TB_TEST(table_invalid_until_marked)
  `TB_TEST(bulk_init_range)
  `TB_TEST(stale_fill_after_forced_drain)
  `TB_TEST(profile_kept_across_core_reset)
  `TB_TEST(forced_drain_counts)
  `TB_TEST(replay_chain_spacing)
  `TB_TEST(wait_for_way_keeps_intake)
  `TB_TEST(claim_beside_rival_hits)
  `TB_TEST(entries_free_after_core_reset)
  `TB_TEST(reject_beside_fills)
  `TB_TEST(profile_write_beside_traffic)
  `TB_TEST(rx_reset_after_commit)
  `TB_TEST(retrain_after_commit)
  `TB_TEST(train_late_pair)
  `TB_TEST(train_later_pair)
  `TB_TEST(train_two_late_pairs)
  `TB_TEST(por_with_clock_stopped)
  `TB_TEST(qspi_read_under_por)
  `TB_TEST(livelock_after_sdram_reset)
  `TB_TEST(table_valid_under_traffic)
  `TB_TEST(drain_waits_for_dispatch)
  `TB_TEST(por_release_on_clock_edges)
  `TB_TEST(rx_reset_on_edges)
  `TB_TEST(requests_across_flag_expiry)

`undef TB_TEST

  initial begin
    string name;
    if (!$value$plusargs("test=%s", name)) name = "smoke";
    test_name = name;
    tbc_begin(name);
    $display("tb_top: test %s", name);
    bring_up();
    -> start_test;
    #(1ps);
    if (test_found) begin
      wait (test_done);
    end else begin
      run_full_test(name, test_found);
      if (!test_found) begin
        $display("FAIL %s (no such test)", name);
        $finish;
      end
    end
    finish_test();
  end

  // watchdog
  initial begin
    real limit_us;
    limit_us = 3000.0;
    void'($value$plusargs("limit_us=%f", limit_us));
    #(limit_us * 1.0e6);
    void'(tbc_report());
    $display("FAIL %s (time-out after %0.0f us)", test_name, limit_us);
    $finish;
  end

endmodule
