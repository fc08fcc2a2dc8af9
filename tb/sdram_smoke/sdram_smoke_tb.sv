// SDRAM channel smoke test

`timescale 1ns / 1ps

module sdram_smoke_tb;
  import policer_pkg::*;

  parameter int  READ_CAPTURE = 4;
  parameter real PHASE_NS     = 3.5;
  parameter real OUT_DELAY_NS = 3.2;
  parameter real IN_DELAY_NS  = 1.45;
  parameter int  OPERATIONS   = 3000;
  parameter int  RESET_AT     = 1500;
  parameter int  RESETS       = 1;
  parameter int  WINDOW       = 35;
  parameter int  SEED         = 1;

  localparam int LANES_PER_CHANNEL = 4;
  localparam int IDS               = 16;
  localparam int ENTRIES           = 100;
  localparam int HOT               = 4;
  localparam int BURST_CYCLES      = 4;
  localparam int FIFO_BITS         = 4;

  // ---------------------------------------------------------------------------------------
  // generate clocks and resets

  logic core_clk          = 1'b0;
  logic sdram_clk         = 1'b0;
  logic sdram_clk_shifted = 1'b0;
  logic por               = 1'b1;
  logic core_rst          = 1'b1;
  logic sdram_rst         = 1'b1;

  always #5.5555 core_clk = !core_clk;
  always #4.0    sdram_clk = !sdram_clk;
  always @(sdram_clk) sdram_clk_shifted <= #(PHASE_NS) sdram_clk;

  initial begin
    #100 por = 1'b0;
    #50  sdram_rst = 1'b0;
  end

  always @(posedge core_clk) begin
    if (por) core_rst <= 1'b1;
    else if ($realtime > 200) core_rst <= 1'b0;
  end

  // ---------------------------------------------------------------------------------------
  // instantiate the channel

  logic [3:0]  req_valid;
  logic [3:0]  req_ready;
  sdram_req_t  req [4];
  logic [3:0]  cpl_valid;
  sdram_cpl_t  cpl;
  logic [EPOCH_BITS-1:0] epoch;
  logic        init_done;

  wire         pin_clk, pin_cke, pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n;
  wire  [1:0]  pin_ba;
  wire  [12:0] pin_a;
  wire  [3:0]  pin_dqm;
  wire  [31:0] pin_dq;

  sdram_channel #(.READ_CAPTURE(READ_CAPTURE)) dut (
    .clk               (core_clk),
    .rst               (core_rst),
    .req_valid         (req_valid),
    .req_ready         (req_ready),
    .req               (req),
    .cpl_valid         (cpl_valid),
    .cpl               (cpl),
    .epoch             (epoch),
    .init_done         (init_done),
    .sdram_clk         (sdram_clk),
    .sdram_clk_shifted (sdram_clk_shifted),
    .sdram_rst         (sdram_rst),
    .por               (por),
    .pin_clk           (pin_clk),
    .pin_cke           (pin_cke),
    .pin_cs_n          (pin_cs_n),
    .pin_ras_n         (pin_ras_n),
    .pin_cas_n         (pin_cas_n),
    .pin_we_n          (pin_we_n),
    .pin_ba            (pin_ba),
    .pin_a             (pin_a),
    .pin_dqm           (pin_dqm),
    .pin_dq            (pin_dq)
  );

  // ---------------------------------------------------------------------------------------
  // delay pads and traces both ways

  wire        dev_clk, dev_cke, dev_cs_n, dev_ras_n, dev_cas_n, dev_we_n;
  wire [1:0]  dev_ba;
  wire [12:0] dev_a;
  wire [3:0]  dev_dqm;
  wire [31:0] dev_dq;
  wire [31:0] dev_dq_out;
  wire        dev_dq_drive;

  assign #(OUT_DELAY_NS) {dev_clk, dev_cke, dev_cs_n, dev_ras_n, dev_cas_n, dev_we_n}
                         = {pin_clk, pin_cke, pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n};
  assign #(OUT_DELAY_NS) {dev_ba, dev_a, dev_dqm} = {pin_ba, pin_a, pin_dqm};

  logic [31:0] fpga_dq_value;
  wire  [31:0] fpga_dq_at_device;
  wire         fpga_drive_at_device;
  wire  [31:0] device_dq_at_fpga;
  wire         device_drive_at_fpga;
  logic        fpga_drive;

  for (genvar i = 0; i < 32; i++) begin : g_dq_tap
    assign fpga_dq_value[i] = dut.u_pins.g_dq[i].data_q;
  end

  assign fpga_drive = !dut.u_pins.g_dq[0].release_q;

  assign #(OUT_DELAY_NS) fpga_dq_at_device    = fpga_dq_value;
  assign #(OUT_DELAY_NS) fpga_drive_at_device = fpga_drive;
  assign #(IN_DELAY_NS)  device_dq_at_fpga    = dev_dq_out;
  assign #(IN_DELAY_NS)  device_drive_at_fpga = dev_dq_drive;

  assign dev_dq = fpga_drive_at_device ? fpga_dq_at_device : 32'bz;
  assign dev_dq = dev_dq_drive ? dev_dq_out : 32'bz;
  assign pin_dq = device_drive_at_fpga ? device_dq_at_fpga : 32'bz;

  sdram_model device (
    .clk      (dev_clk),
    .cke      (dev_cke),
    .cs_n     (dev_cs_n),
    .ras_n    (dev_ras_n),
    .cas_n    (dev_cas_n),
    .we_n     (dev_we_n),
    .ba       (dev_ba),
    .a        (dev_a),
    .dqm      (dev_dqm),
    .dq_in    (dev_dq),
    .dq_out   (dev_dq_out),
    .dq_drive (dev_dq_drive)
  );

  // ---------------------------------------------------------------------------------------
  // check the pins

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) $display("%t sdram_smoke: ERROR %s", $realtime, text);
  endtask

  always @(fpga_drive_at_device, dev_dq_drive) begin
    if (fpga_drive_at_device === 1'b1 && dev_dq_drive === 1'b1) fail("DQ driven from both ends at the device");
  end

  always @(fpga_drive, device_drive_at_fpga) begin
    if (fpga_drive === 1'b1 && device_drive_at_fpga === 1'b1) fail("DQ driven from both ends at the FPGA");
  end

  // check that no request is taken in reset or initialisation
  int reset_age = 0;
  int por_age   = 0;

  bit was_running = 0;
  int first_takes = 0;

  always @(posedge sdram_clk) begin
    // check that only stale requests are dropped before normal operation
    if (dut.u_core.u_ctrl.req_pop && dut.sd_rst) fail("request taken in reset");
    if (dut.u_core.u_ctrl.in_push && !dut.u_core.u_ctrl.running) fail("request queued outside normal operation");

    // check that a waiting request goes in the first cycle of normal operation
    if (dut.u_core.u_ctrl.running && !was_running &&
        (!dut.u_core.req_empty || (dut.u_core.u_ctrl.in_valid && !dut.u_core.u_ctrl.in_stale))) begin
      if (!dut.u_core.u_ctrl.req_pop && !dut.u_core.u_ctrl.in_push)
        fail("waiting request not taken in the first cycle after initialisation");
      else first_takes++;
    end
    was_running = dut.u_core.u_ctrl.running;

    // check the pins in an sdram reset, from the sixth edge after power-on reset, because the
    // channel's own copy of power-on reset is released two edges later and CKE takes three more
    reset_age = dut.sd_rst ? reset_age + 1 : 0;
    por_age   = por ? 0 : por_age + 1;
    if (por_age > 6 && reset_age > 2) begin
      if (pin_cs_n !== 1'b1 || pin_dqm !== 4'hf || fpga_drive !== 1'b0)
        fail("pins not in the safe state during an sdram reset");
      if (pin_cke !== 1'b1) fail("CKE dropped during an sdram reset");
    end
  end

  // ---------------------------------------------------------------------------------------
  // model the lanes

  integer seed = SEED;

  function automatic logic [31:0] random_word();
    return $random(seed);
  endfunction

  function automatic logic [31:0] blank_word(input logic [23:0] address);
    return 32'hA5C3_0000 ^ {8'd0, address};
  endfunction

  function automatic logic [127:0] blank_entry(input logic [21:0] index);
    logic [23:0] address;
    address = {index[1:0], index[21:9], index[8:2], 2'b00};
    return {blank_word(address + 24'd3), blank_word(address + 24'd2),
            blank_word(address + 24'd1), blank_word(address)};
  endfunction

  logic [21:0]  pool       [LANES_PER_CHANNEL][ENTRIES];
  logic [127:0] expected   [LANES_PER_CHANNEL][ENTRIES];
  int           open_reads [LANES_PER_CHANNEL][ENTRIES];

  bit           open_valid   [LANES_PER_CHANNEL][IDS];
  bit           open_granted [LANES_PER_CHANNEL][IDS];
  bit           open_resend  [LANES_PER_CHANNEL][IDS];
  bit           open_write   [LANES_PER_CHANNEL][IDS];
  int           open_entry   [LANES_PER_CHANNEL][IDS];
  logic [127:0] open_data    [LANES_PER_CHANNEL][IDS];
  logic [EPOCH_BITS-1:0] open_epoch [LANES_PER_CHANNEL][IDS];
  longint       open_order   [LANES_PER_CHANNEL][IDS];
  longint       open_start   [LANES_PER_CHANNEL][IDS];

  bit           presenting [LANES_PER_CHANNEL];
  int           present_id [LANES_PER_CHANNEL];
  logic [EPOCH_BITS-1:0] lane_epoch;

  // requests open when the lanes first see a new epoch, and the epoch they must complete in
  bit           caught     [LANES_PER_CHANNEL][IDS];
  int           caught_count, caught_done;
  bit           new_epoch_seen, storm_over;
  logic [EPOCH_BITS-1:0] final_epoch;

  int     issued, completed, resent, stale, readback_issued;
  longint order_counter, core_cycle, latency_sum;
  int     latency_max;
  bit     readback, reset_done, reset_started;

  initial begin
    for (int l = 0; l < LANES_PER_CHANNEL; l++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        logic [21:0] index;
        bit unique_index;
        do begin
          index        = {2'(l), 20'(random_word())};
          unique_index = 1;
          for (int f = 0; f < e; f++) if (pool[l][f] == index) unique_index = 0;
        end while (!unique_index);
        pool[l][e]       = index;
        expected[l][e]   = blank_entry(index);
        open_reads[l][e] = 0;
      end
      for (int i = 0; i < IDS; i++) open_valid[l][i] = 0;
      presenting[l] = 0;
    end
    issued = 0; completed = 0; resent = 0; stale = 0; readback_issued = 0;
    order_counter = 0; core_cycle = 0; latency_sum = 0; latency_max = 0;
    readback = 0; reset_done = 0; reset_started = 0;
    lane_epoch = '0;
    caught_count = 0; caught_done = 0;
    new_epoch_seen = 0; storm_over = 0;
  end

  // present the chosen requests after this edge
  task automatic drive_requests();
    sdram_req_t next;
    int id;
    for (int l = 0; l < LANES_PER_CHANNEL; l++) begin
      id         = present_id[l];
      next       = '0;
      next.epoch = lane_epoch;
      next.write = open_write[l][id];
      next.lane  = 2'(l);
      next.id    = 4'(id);
      next.index = pool[l][open_entry[l][id]];
      next.data  = open_write[l][id] ? open_data[l][id] : 128'd0;
      req[l]       <= next;
      req_valid[l] <= presenting[l] && !core_rst;
    end
  endtask

  task automatic start_request(input int l);
    int id, e, oldest;
    bit write;

    // resend the oldest open request left from an earlier epoch
    oldest = -1;
    for (int i = 0; i < IDS; i++) begin
      if (open_valid[l][i] && open_resend[l][i] && (oldest < 0 || open_order[l][i] < open_order[l][oldest]))
        oldest = i;
    end
    if (oldest >= 0) begin
      presenting[l] = 1;
      present_id[l] = oldest;
      resent++;
      return;
    end

    id = -1;
    for (int i = IDS - 1; i >= 0; i--) if (!open_valid[l][i]) id = i;
    if (id < 0) return;

    if (readback) begin
      if (readback_issued >= LANES_PER_CHANNEL * ENTRIES) return;
      if (readback_issued % LANES_PER_CHANNEL != l) return;
      e     = readback_issued / LANES_PER_CHANNEL;
      write = 0;
      readback_issued++;
    end else begin
      if (issued >= OPERATIONS) return;
      e     = (random_word() % 10 < 3) ? int'(random_word() % HOT) : int'(random_word() % ENTRIES);
      write = random_word() % 2 == 0;
      // Lanes never queue a write behind an open read of the same entry.
      if (open_reads[l][e] != 0) write = 0;
      issued++;
    end

    open_valid[l][id]   = 1;
    open_granted[l][id] = 0;
    open_resend[l][id]  = 0;
    open_write[l][id]   = write;
    open_entry[l][id]   = e;
    open_order[l][id]   = order_counter++;
    if (write) open_data[l][id] = {random_word(), random_word(), random_word(), random_word()};
    else       open_reads[l][e]++;
    presenting[l] = 1;
    present_id[l] = id;
  endtask

  always @(posedge core_clk) begin
    core_cycle++;

    if (!core_rst) begin
      // record grants
      for (int l = 0; l < LANES_PER_CHANNEL; l++) begin
        if (req_valid[l] && req_ready[l]) begin
          int id, e;
          id = present_id[l];
          e  = open_entry[l][id];
          if (!open_granted[l][id]) begin
            open_start[l][id] = core_cycle;
            if (open_write[l][id]) expected[l][e] = open_data[l][id];
            else                   open_data[l][id] = expected[l][e];
          end
          open_granted[l][id] = 1;
          open_resend[l][id]  = 0;
          open_epoch[l][id]   = lane_epoch;
          presenting[l]       = 0;
        end
      end

      // check completions
      for (int l = 0; l < LANES_PER_CHANNEL; l++) begin
        if (cpl_valid[l]) begin
          int id;
          id = cpl.id;
          if (cpl.lane != l) fail($sformatf("completion for lane %0d on port %0d", cpl.lane, l));
          if (cpl.epoch != lane_epoch) begin
            stale++;
          end else if (!open_valid[l][id] || !open_granted[l][id] || open_epoch[l][id] != cpl.epoch) begin
            fail($sformatf("unexpected completion lane %0d id %0d epoch %0d", l, id, cpl.epoch));
          end else if (open_write[l][id] != cpl.write) begin
            fail($sformatf("completion kind mismatch lane %0d id %0d", l, id));
          end else begin
            // Nothing executes from the lanes' first sight of a new epoch until the last
            // initialisation ends, so every completion taken meanwhile came from an old epoch.
            if (new_epoch_seen && (!storm_over || cpl.epoch != final_epoch))
              fail($sformatf("completion lane %0d id %0d taken in epoch %0d before the last release",
                             l, id, cpl.epoch));
            if (caught[l][id]) begin
              caught[l][id] = 0;
              caught_done++;
            end
            if (!cpl.write && cpl.data !== open_data[l][id])
              fail($sformatf("read data lane %0d entry %h: got %h expected %h", l,
                             pool[l][open_entry[l][id]], cpl.data, open_data[l][id]));
            if (!cpl.write) open_reads[l][open_entry[l][id]]--;
            latency_sum += core_cycle - open_start[l][id];
            if (core_cycle - open_start[l][id] > latency_max) latency_max = int'(core_cycle - open_start[l][id]);
            open_valid[l][id] = 0;
            completed++;
            if (completed % 500 == 0)
              $display("%t sdram_smoke: %0d completions, %0d stale discarded", $realtime, completed, stale);
          end
        end
      end

      // See the epoch move. Every open request, granted or only presented, goes again in its
      // original order, so a presented request is withdrawn first.
      if (epoch != lane_epoch) begin
        $display("%t sdram_smoke: epoch %0d -> %0d, reissuing open requests", $realtime, lane_epoch, epoch);
        lane_epoch = epoch;
        if (!new_epoch_seen && reset_started) begin
          new_epoch_seen = 1;
          for (int l = 0; l < LANES_PER_CHANNEL; l++)
            for (int i = 0; i < IDS; i++) begin
              caught[l][i] = open_valid[l][i];
              if (open_valid[l][i]) caught_count++;
            end
        end
        for (int l = 0; l < LANES_PER_CHANNEL; l++) begin
          for (int i = 0; i < IDS; i++) if (open_valid[l][i]) open_resend[l][i] = 1;
          presenting[l] = 0;
        end
      end

      // start the next requests
      for (int l = 0; l < LANES_PER_CHANNEL; l++) if (!presenting[l]) start_request(l);
    end

    drive_requests();
  end

  // ---------------------------------------------------------------------------------------
  // run the sequence

  bit   all_closed;
  real  window_start_ns;
  int   window_start_bursts;
  real  utilisation;

  always_comb begin
    all_closed = 1;
    for (int l = 0; l < LANES_PER_CHANNEL; l++)
      for (int i = 0; i < IDS; i++) if (open_valid[l][i]) all_closed = 0;
  end

  function automatic int bursts();
    return device.commands[2] + device.commands[3];
  endfunction

  // count the requests waiting in the request FIFO and the intake register
  task automatic count_waiting(output int waiting, output int older);
    logic [FIFO_BITS:0] slot;
    sdram_req_t          request;

    waiting = 0;
    older   = 0;
    for (slot = dut.u_core.u_req_fifo.rd_bin; slot != dut.u_core.u_req_fifo.wr_bin; slot++) begin
      request = dut.u_core.u_req_fifo.mem[slot[FIFO_BITS-1:0]];
      waiting++;
      if (request.epoch != dut.u_core.sd_epoch) older++;
    end
    if (dut.u_core.u_ctrl.in_valid) begin
      waiting++;
      if (dut.u_core.u_ctrl.in_req.epoch != dut.u_core.sd_epoch) older++;
    end
  endtask

  // count issued READ and WRITE commands not yet completed, and completions not yet taken
  function automatic int completions_in_flight();
    logic [7:0] stage;
    int         count;

    count = int'(dut.u_core.cpl_level);
    for (int i = 0; i < dut.u_core.u_ctrl.PIPE; i++) begin
      stage = dut.u_core.u_ctrl.pipe[i];
      if (stage[7] && i < (stage[6] ? dut.u_core.u_ctrl.WRITE_DONE : dut.u_core.u_ctrl.READ_DONE)) count++;
    end
    return count;
  endfunction

  // Assert each reset just after an sdram_clk edge, as the host's registered request does. The
  // first one meets requests and completions in flight, and the others fall in initialisation.
  task automatic reset_storm();
    int waiting, older;
    bit stepped;
    logic [EPOCH_BITS-1:0] last_epoch;

    do begin
      @(posedge sdram_clk);
      count_waiting(waiting, older);
    end while (waiting < 4 || completions_in_flight() == 0);

    for (int k = 1; k <= RESETS; k++) begin
      count_waiting(waiting, older);
      $display("%t sdram_smoke: reset %0d of %0d asserted in epoch %0d, %0d requests waiting (%0d of an older epoch), %0d completions in flight",
               $realtime, k, RESETS, dut.u_core.sd_epoch, waiting, older, completions_in_flight());
      if (k > 1 && init_done) fail($sformatf("reset %0d asserted after initialisation", k));
      #1;
      reset_started = 1;
      sdram_rst = 1'b1;
      repeat (WINDOW) @(posedge sdram_clk);
      #1;
      sdram_rst = 1'b0;
      last_epoch = dut.u_core.sd_epoch;

      // wait out the window, with the epoch step inside it
      stepped = 0;
      for (int cycle = 0; cycle < WINDOW; cycle++) begin
        @(posedge sdram_clk);
        if (dut.u_core.sd_epoch != last_epoch) begin
          $display("%t sdram_smoke: reset %0d of %0d released, epoch %0d", $realtime, k, RESETS,
                   dut.u_core.sd_epoch);
          last_epoch  = dut.u_core.sd_epoch;
          final_epoch = dut.u_core.sd_epoch;
          stepped     = 1;
        end
      end
      if (!stepped) fail($sformatf("the epoch did not step after reset %0d", k));
    end
    storm_over = 1;
  endtask

  // compare every entry in the device with its last write
  task automatic check_device_contents();
    int mismatches = 0;
    for (int l = 0; l < LANES_PER_CHANNEL; l++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        logic [21:0]  index;
        logic [23:0]  address;
        logic [127:0] stored;
        index   = pool[l][e];
        address = {index[1:0], index[21:9], index[8:2], 2'b00};
        for (int beat = 0; beat < 4; beat++) stored[32 * beat +: 32] = device.read_word(address + 24'(beat));
        if (stored !== expected[l][e]) begin
          mismatches++;
          fail($sformatf("device entry %h holds %h, last write %h", index, stored, expected[l][e]));
        end
      end
    end
    $display("sdram_smoke: %0d entries in the device checked against their last write, %0d differ",
             LANES_PER_CHANNEL * ENTRIES, mismatches);
  endtask

  initial begin
    $display("sdram_smoke: READ_CAPTURE %0d, clock lag %0.2f ns, pad delays %0.2f/%0.2f ns, seed %0d",
             READ_CAPTURE, PHASE_NS, OUT_DELAY_NS, IN_DELAY_NS, SEED);

    wait (init_done === 1'b1);
    $display("%t sdram_smoke: initialisation done, %0d requests waiting", $realtime, issued);

    // measure the bus while the lanes keep it saturated
    wait (completed >= OPERATIONS / 15);
    window_start_ns     = $realtime;
    window_start_bursts = bursts();
    wait (completed >= OPERATIONS * 2 / 5);
    utilisation = 100.0 * BURST_CYCLES * (bursts() - window_start_bursts) / (($realtime - window_start_ns) / 8.0);
    $display("%t sdram_smoke: data bus busy %0.1f %% under saturation (%0d bursts)", $realtime,
             utilisation, bursts() - window_start_bursts);

    // reset the sdram domain in mid-traffic, in the second beat of a write burst
    wait (issued >= RESET_AT);
    if (RESETS > 1) begin
      reset_storm();
    end else begin
      @(posedge fpga_drive);
      #9.3;
      if (fpga_drive !== 1'b1) fail("the sdram reset missed the write burst");
      $display("%t sdram_smoke: sdram reset asserted inside a write burst, %0d issued, %0d completed",
               $realtime, issued, completed);
      reset_started = 1;
      sdram_rst = 1'b1;
      #2000;
      sdram_rst = 1'b0;
      $display("%t sdram_smoke: sdram reset released", $realtime);
      final_epoch = EPOCH_BITS'(dut.u_core.sd_epoch + 1'b1);
      storm_over = 1;
    end
    wait (init_done === 1'b0);
    wait (init_done === 1'b1);
    $display("%t sdram_smoke: initialisation done again", $realtime);
    reset_done = 1;

    wait (issued >= OPERATIONS && all_closed);
    $display("%t sdram_smoke: %0d operations done, reading back %0d entries", $realtime, issued,
             LANES_PER_CHANNEL * ENTRIES);
    readback = 1;
    wait (readback_issued >= LANES_PER_CHANNEL * ENTRIES && all_closed);

    // let any stray completion show up as unexpected
    #2000;
    check_device_contents();

    $display("sdram_smoke: %0d completions, %0d resent, %0d stale completions discarded", completed, resent, stale);
    $display("sdram_smoke: mean latency %0.1f core cycles, worst %0d", real'(latency_sum) / completed, latency_max);
    $display("sdram_smoke: device commands ACT %0d READ %0d WRITE %0d PRE %0d REF %0d MRS %0d, longest refresh gap %0.1f ns",
             device.commands[1], device.commands[2], device.commands[3], device.commands[4],
             device.commands[5], device.commands[6], device.max_refresh_gap);
    if (device.commands[2] == 0 || device.commands[3] == 0) fail("no traffic reached the device");
    if (!reset_done) fail("the sdram reset did not happen");
    if (resent == 0) fail("no request was reissued after the sdram reset");
    if (first_takes != 2) fail($sformatf("%0d of 2 initialisations began with a waiting request", first_takes));
    $display("sdram_smoke: %0d of %0d requests open at the first new epoch completed in epoch %0d",
             caught_done, caught_count, final_epoch);

    if (errors == 0 && device.errors == 0) $display("sdram_smoke: PASS");
    else $display("sdram_smoke: FAIL (%0d bench errors, %0d device errors)", errors, device.errors);
    $finish;
  end

  // stop a hung run
  initial begin
    #3_000_000;
    $display("sdram_smoke: FAIL (time-out with %0d issued, %0d completed)", issued, completed);
    $finish;
  end

endmodule
