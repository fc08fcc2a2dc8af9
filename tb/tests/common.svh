// Test support

string test_name;
int    failures = 0;

// register map
localparam logic [15:0] REG_ID             = 16'h0000;
localparam logic [15:0] REG_VERSION        = 16'h0001;
localparam logic [15:0] REG_STATUS         = 16'h0002;
localparam logic [15:0] REG_CONTROL        = 16'h0003;
localparam logic [15:0] REG_TIME_LOW       = 16'h0004;
localparam logic [15:0] REG_TIME_HIGH      = 16'h0005;
localparam logic [15:0] REG_IRQ_STATUS     = 16'h0006;
localparam logic [15:0] REG_IRQ_ENABLE     = 16'h0007;
localparam logic [15:0] REG_INIT_COMMITTED = 16'h0008;
localparam logic [15:0] REG_INIT_PEAK      = 16'h0009;
localparam logic [15:0] REG_INIT_PROFILE   = 16'h000A;
localparam logic [15:0] REG_INIT_FIRST     = 16'h000B;
localparam logic [15:0] REG_INIT_COUNT     = 16'h000C;
localparam logic [15:0] REG_PROFILE_INDEX  = 16'h0010;
localparam logic [15:0] REG_PROFILE_CIR    = 16'h0011;
localparam logic [15:0] REG_PROFILE_PIR    = 16'h0012;
localparam logic [15:0] REG_PROFILE_CBS    = 16'h0013;
localparam logic [15:0] REG_PROFILE_PBS    = 16'h0014;
localparam logic [15:0] REG_PROFILE_COMMIT = 16'h0015;
localparam logic [15:0] REG_FLASH_ADDRESS  = 16'h0020;
localparam logic [15:0] REG_FLASH_COMMAND  = 16'h0021;
localparam logic [15:0] REG_FLASH_STATUS   = 16'h0022;
localparam logic [15:0] REG_FLASH_BUFFER   = 16'h0040;
localparam logic [15:0] REG_COUNTERS       = 16'h0100;
localparam logic [15:0] REG_SWEEP_PASSES   = 16'h0150;
localparam logic [15:0] REG_SWEEP_INDEX    = 16'h0151;
localparam logic [15:0] REG_PARK_PEAK      = 16'h0160;
localparam logic [15:0] REG_MISS_PEAK      = 16'h0168;

localparam logic [31:0] CONTROL_SDRAM_RESET = 32'h01;
localparam logic [31:0] CONTROL_TX_RESET    = 32'h02;
localparam logic [31:0] CONTROL_RETRAIN     = 32'h04;
localparam logic [31:0] CONTROL_CORE_RESET  = 32'h08;
localparam logic [31:0] CONTROL_INIT_START  = 32'h10;
localparam logic [31:0] CONTROL_MARK_VALID  = 32'h20;

// 64-bit counters, low word at the address given
localparam logic [15:0] RX_FRAMES          = 16'h0100;
localparam logic [15:0] RX_DESCRIPTORS     = 16'h0102;
localparam logic [15:0] RX_COMMANDS        = 16'h0104;
localparam logic [15:0] RX_CRC_ERRORS      = 16'h0106;
localparam logic [15:0] RX_FRAMING_ERRORS  = 16'h0108;
localparam logic [15:0] RX_NO_ROOM         = 16'h010A;
localparam logic [15:0] RX_DUPLICATES      = 16'h010C;
localparam logic [15:0] RX_RETRAINS        = 16'h010E;
localparam logic [15:0] RX_CLOCK_LOSSES    = 16'h0110;
localparam logic [15:0] RX_ERROR_STORMS    = 16'h0112;
localparam logic [15:0] TX_RESULTS         = 16'h0120;
localparam logic [15:0] TX_FRAMES          = 16'h0122;
localparam logic [15:0] TX_DROP_RANGES     = 16'h0124;
localparam logic [15:0] TX_RESENT_FRAMES   = 16'h0126;
localparam logic [15:0] TX_ACK_TIMEOUTS    = 16'h0128;
localparam logic [15:0] HITS               = 16'h0140;
localparam logic [15:0] MISSES             = 16'h0142;
localparam logic [15:0] PARKED             = 16'h0144;
localparam logic [15:0] ECC_CORRECTED      = 16'h0146;
localparam logic [15:0] ECC_UNCORRECTABLE  = 16'h0148;
localparam logic [15:0] TABLE_ERRORS       = 16'h014A;
localparam logic [15:0] DROPPED            = 16'h014C;

// checker calls for single tests
import "DPI-C" function int tbc_entered();
import "DPI-C" function void tbc_table_invalid(input int on);
import "DPI-C" function int tbc_last_answer(input int bucket, input int kind, output int word, output int data0,
                                            output int data1, output int data2, output int data3);

function automatic void check(input bit condition, input string message);
  if (!condition) begin
    failures++;
    $display("ERROR %s at %0t ns: %s", test_name, $realtime / 1000.0, message);
  end
endfunction

function automatic void progress(input string message);
  $display("[%0t ns] %s: %s", $realtime / 1000.0, test_name, message);
endfunction

// ------------------------------------------------------------------
// Bucket choice

function automatic int lane_of(input int bucket);
  /* verilator no_inline_task */
  policer_pkg::bucket_place_t place;
  place = policer_pkg::bucket_hash(bucket[22:0]);
  return int'(place.lane);
endfunction

function automatic int set_of(input int bucket);
  /* verilator no_inline_task */
  policer_pkg::bucket_place_t place;
  place = policer_pkg::bucket_hash(bucket[22:0]);
  return int'(place.set);
endfunction

// the first count buckets at or above start that belong to lane
function automatic void lane_buckets(inout int buckets [$], input int lane, input int count,
                                     input int start);
  /* verilator no_inline_task */
  for (int bucket = start; count > 0; bucket++) begin
    if (lane_of(bucket) == lane) begin
      buckets.push_back(bucket);
      count--;
    end
  end
endfunction

// buckets that share one lane and one cache set
function automatic void set_buckets(inout int buckets [$], input int lane, input int set,
                                    input int count, input int start);
  /* verilator no_inline_task */
  for (int bucket = start; count > 0 && bucket < (1 << 23); bucket++) begin
    if (lane_of(bucket) == lane && set_of(bucket) == set) begin
      buckets.push_back(bucket);
      count--;
    end
  end
endfunction

// the bucket at a given lane, set and tag, by inverting the hash
function automatic int bucket_at(input int lane, input int set, input int cache_tag);
  /* verilator no_inline_task */
  logic [22:0] mixed, product, inverse;
  logic [45:0] wide;
  mixed = {cache_tag[11:0], set[7:0], lane[2:0]};
  product = mixed ^ (mixed >> 11) ^ (mixed >> 22);
  inverse = policer_pkg::HASH_MULT;
  for (int i = 0; i < 5; i++) begin
    wide = inverse * (23'd2 - 23'(policer_pkg::HASH_MULT * inverse));
    inverse = wide[22:0];
  end
  wide = product * inverse;
  return int'(wide[22:0]);
endfunction

function automatic void spread_buckets(inout int buckets [$], input int per_lane, input int start);
  /* verilator no_inline_task */
  for (int lane = 0; lane < 8; lane++) lane_buckets(buckets, lane, per_lane, start);
endfunction

// the bucket of operation i when the lanes take turns, from a list made by spread_buckets
function automatic int bucket_in_turn(input int buckets [$], input int per_lane, input int i);
  /* verilator no_inline_task */
  return buckets[(i % 8) * per_lane + (i / 8) % per_lane];
endfunction

// ------------------------------------------------------------------
// Traffic

function automatic int random_precolor();
  /* verilator no_inline_task */
  int draw;
  draw = $urandom_range(99, 0);
  return (draw < 70) ? 0 : (draw < 88) ? 1 : (draw < 98) ? 2 : 3;
endfunction

function automatic int random_length();
  /* verilator no_inline_task */
  int draw;
  draw = $urandom_range(99, 0);
  return (draw < 45) ? $urandom_range(128, 64) : (draw < 95) ? $urandom_range(1518, 129)
                                                             : $urandom_range(16383, 1519);
endfunction

function automatic void send_random(input int count, input int buckets [$]);
  for (int i = 0; i < count; i++)
    u_dpu.push_descriptor(buckets[$urandom_range(buckets.size() - 1, 0)], random_length(),
                          random_precolor());
endfunction

function automatic void send_writes(input int buckets [$]);
  foreach (buckets[i])
    u_dpu.push_write(buckets[i], $urandom_range(20000, 0), $urandom_range(40000, 0), $urandom_range(3, 0));
endfunction

task automatic wait_drained(input string step, input realtime limit = 300us);
  bit ok;
  u_dpu.wait_settled(limit, ok);
  check(ok, $sformatf("%s: traffic did not settle (%0d operations open, %0d queued)", step, tbc_open(),
                      u_dpu.pending.size()));
endtask

task automatic write_control(input logic [31:0] value);
  u_host.write(REG_CONTROL, value);
  progress($sformatf("CONTROL := %0h", value));
endtask

// ------------------------------------------------------------------
// Bring-up

task automatic bring_up();
  int          skew_ps;
  real         swing_ppm;
  int unsigned seed;
  real         board_ps;

  seed = 1;
  board_ps = 4650.0;
  void'($value$plusargs("board_ps=%f", board_ps));
  skew_ps = 800;
  swing_ppm = 200.0;
  void'($value$plusargs("seed=%d", seed));
  void'($value$plusargs("skew_ps=%d", skew_ps));
  void'($value$plusargs("drift_ppm=%f", swing_ppm));
  void'($urandom(seed));
  progress($sformatf("seed %0d, pair skew up to %0d ps, forwarded clock drift +-%0.0f ppm", seed, skew_ps,
                     swing_ppm));

  // read data round trip through the board
  u_sdram_a.board_round_trip_ps = board_ps;
  u_sdram_b.board_round_trip_ps = board_ps;
  progress($sformatf("SDRAM read round trip %0.0f ps", board_ps));

  // forwarded clock with skewed pairs and a drifting rate
  u_dpu.set_skews(skew_ps, 0);
  u_dpu.set_drift(0.0, swing_ppm, 37.0);
  u_dpu.enabled = 1'b1;

  // power-on reset
  rst_n = 1'b0;
  #(1us);
  power_up();
endtask

// Release the reset pin, wait for the link and both channels, store the profiles and mark the
// table valid.
task automatic power_up();
  release_reset_pin();
  start_from_zero_table();
endtask

// Release the reset pin, then read registers from the first transfer on until the ID appears. A
// read ignored under power-on reset leaves IO released, so it reads all ones through the pull-ups.
// The table is invalid from here until it is marked valid.
task automatic release_reset_pin();
  logic [31:0] value;

  rst_n = 1'b1;
  tbc_table_invalid(1);
  progress("reset pin released");
  for (int attempt = 1; attempt <= 200; attempt++) begin
    u_host.read(REG_ID, value);
    if (value == 32'h504F_4C43) begin
      progress($sformatf("ID register reads correctly at attempt %0d", attempt));
      break;
    end
    // an ignored read leaves IO to the pull-ups
    if (value != 32'hFFFF_FFFF) check(1'b0, $sformatf("ID register reads %08h while coming out of reset", value));
  end
  check(value == 32'h504F_4C43, $sformatf("ID register still reads %08h", value));
endtask

// Every test starts from the SDRAM models' all-zero table, in which each entry is a valid
// codeword, so the table is marked valid without a bulk initialisation.
task automatic start_from_zero_table();
  bit ok;

  // link training and SDRAM initialisation
  u_dpu.wait_ready(500us, ok);
  check(ok, "receive link never reported ready");
  progress("link ready");
  wait_sdram_ready(400us);

  // profiles, mode 1 is reserved and gives table errors
  u_host.set_profile(0, 32'h0000_4000, 32'h0001_0000, 2000, 6000, 0);
  u_host.set_profile(1, 32'h0002_0000, 32'h0004_0000, 10000, 20000, 0);
  u_host.set_profile(2, 32'h0000_0100, 32'h0000_1000, 1500, 3000, 0);
  u_host.set_profile(3, 32'h0001_0000, 32'h0001_0000, 4000, 4000, 1);

  mark_table_valid();
endtask

task automatic mark_table_valid();
  logic [31:0] status;
  realtime     start;

  write_control(CONTROL_MARK_VALID);
  start = $realtime;
  do u_host.read(REG_STATUS, status);
  while (!status[6] && $realtime - start < 10us);
  check(status[6], $sformatf("STATUS %08h, the table is not valid 10 us after it was marked", status));
  tbc_table_invalid(0);
endtask

task automatic wait_sdram_ready(input realtime limit);
  realtime     start;
  logic [31:0] status;
  start = $realtime;
  while ($realtime - start < limit) begin
    u_host.read(REG_STATUS, status);
    if (status[5:4] == 2'b11 && u_sdram_a.initialised() && u_sdram_b.initialised()) begin
      progress("both SDRAM channels initialised");
      return;
    end
    #(2us);
  end
  check(1'b0, "SDRAM channels not initialised");
endtask

// Wait for the link to leave state ready and come back, as the DPU model sees it in the result
// frame headers.
task automatic wait_retrained(input string step);
  realtime start;
  bit      ok;
  start = $realtime;
  while (u_dpu.link_state == 2'd1 && $realtime - start < 5us) #(100ns);
  check(u_dpu.link_state != 2'd1, $sformatf("%s: the link stayed ready", step));
  u_dpu.wait_ready(1ms, ok);
  check(ok, $sformatf("%s: the link was not ready again within 1 ms", step));
endtask

// An sdram reset stops refresh for the reset and the 200 us initialisation. The specification
// allows 2.56 ms for both together, so the models' refresh debt limit is raised to that.
function automatic void allow_refresh_pause();
  u_sdram_a.refresh_slack_ps = 2.56e9;
  u_sdram_b.refresh_slack_ps = 2.56e9;
endfunction

// ------------------------------------------------------------------
// End of test: read back every touched bucket, then check credit and the checker

task automatic finish_test();
  int count;

  wait_drained("traffic");
  count = tbc_touched_count();
  progress($sformatf("reading back %0d touched buckets", count));
  for (int i = 0; i < count; i++) u_dpu.push_read(tbc_touched_bucket(i));
  wait_drained("final reads", 300us + count * 100ns);
  #(3us);

  u_dpu.print_statistics();
  progress($sformatf("SDRAM A %0d reads, %0d writes, %0d refreshes; B %0d reads, %0d writes, %0d refreshes",
                     u_sdram_a.reads, u_sdram_a.writes, u_sdram_a.refreshes, u_sdram_b.reads,
                     u_sdram_b.writes, u_sdram_b.refreshes));
  check(u_dpu.outstanding_words() == 0,
        $sformatf("credit is %0d words short of %0d at the end", u_dpu.outstanding_words(), CREDIT_WORDS));
  failures += tbc_report();
  $display("%s %s (%0d errors, %0t ns)", (failures == 0) ? "PASS" : "FAIL", test_name, failures,
           $realtime / 1000.0);
  $finish;
endtask
