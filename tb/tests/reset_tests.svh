// Domain reset tests

task automatic test_sdram_reset_mid_traffic();
  int buckets [$];


  // fresh buckets, so fills and write-backs are in flight at the reset
  spread_buckets(buckets, 24, 10000);
  allow_refresh_pause();
  send_random(600, buckets);
  #($urandom_range(3000, 500) * 1ns);
  write_control(32'h1);
  #(2us);
  write_control(32'h0);
  wait_sdram_ready(400us);
  send_random(200, buckets);
endtask

task automatic test_tx_reset_mid_traffic();
  int buckets [$];

  spread_buckets(buckets, 6, 11000);
  send_random(600, buckets);
  #($urandom_range(3000, 500) * 1ns);
  write_control(32'h2);
  #(2us);
  write_control(32'h0);
  send_random(200, buckets);
endtask

int first_after_retrain;

// Each domain's reset ends while work waits at its port, so the first cycle after it carries a
// transfer. The register port is reached in the first transfer after every reset.
task automatic test_first_cycle_after_reset();
  int          buckets [$];
  logic [31:0] value;
  logic [15:0] first;
  int          early;
  bit          ok;

  spread_buckets(buckets, 16, 12000);

  // note the first frame that the DPU sends once it sees the link ready again
  first_after_retrain = -1;
  fork
    begin
      wait (u_dpu.link_state != 2'd1);
      wait (u_dpu.link_state == 2'd1 && u_dpu.header_seen);
      first_after_retrain = int'(u_dpu.frame_seq);
    end
  join_none

  // receive domain: descriptors queued while the link retrains
  write_control(32'h4);
  send_random(200, buckets);
  u_host.read(REG_STATUS, value);
  progress($sformatf("STATUS %08h during retrain", value));
  u_dpu.wait_ready(1ms, ok);
  check(ok, "link did not return after the retrain request");
  wait_drained("after retrain");

  // That frame must be taken. The plusarg first_frame_early checks an earlier frame instead, one
  // sent while the receiver retrained, to show that the check sees a refused frame.
  early = 0;
  void'($value$plusargs("first_frame_early=%d", early));
  first = 16'(first_after_retrain - early);
  progress($sformatf("frame %0d was the first sent after the retrain", first_after_retrain));
  check(first_after_retrain >= 0, "the DPU never saw the link ready after the retrain");
  check(first_after_retrain < 0 || (u_dpu.frame_known.exists(first) && !u_dpu.frame_dropped[first]),
        $sformatf("frame %0d, sent when the link was ready again, was refused", first));

  // sdram domain: misses waiting when the reset ends
  allow_refresh_pause();
  write_control(32'h1);
  send_random(300, buckets);
  #(3us);
  write_control(32'h0);
  u_host.read(REG_STATUS, value);
  progress($sformatf("STATUS %08h after the sdram reset", value));
  wait_sdram_ready(400us);
  wait_drained("after sdram reset");

  // tx domain: results waiting when the reset ends
  write_control(32'h2);
  send_random(300, buckets);
  #(3us);
  write_control(32'h0);
  u_host.read(REG_ID, value);
  check(value == 32'h504F_4C43, $sformatf("ID reads %08h after the tx reset", value));
endtask

// The reset pin in mid-traffic. Nothing open is answered and the caches are lost, so the model
// takes every touched entry back from SDRAM as a fill would read it, and traffic then resumes.
task automatic test_power_on_reset_mid_traffic();
  int buckets [$];

  spread_buckets(buckets, 24, 19000);
  send_random(600, buckets);
  #($urandom_range(3000, 500) * 1ns);

  u_sdram_a.allow_power_cycle = 1'b1;
  u_sdram_b.allow_power_cycle = 1'b1;
  allow_refresh_pause();
  rst_n = 1'b0;
  progress("reset pin asserted in traffic");
  #(2us);

  // the model follows SDRAM
  u_dpu.restart_after_power_on();
  for (int i = 0, n = tbc_touched_count(); i < n; i++) begin
    int           bucket, index;
    logic [127:0] entry;
    bucket = tbc_touched_bucket(i);
    index = tbc_entry_index_of(bucket);
    entry = (lane_of(bucket) >= 4) ? u_sdram_b.backdoor_read_entry(index) : u_sdram_a.backdoor_read_entry(index);
    tbc_resync(bucket, int'(entry[31:0]), int'(entry[63:32]), int'(entry[95:64]), int'(entry[127:96]));
  end

  power_up();
  send_random(300, buckets);
endtask
