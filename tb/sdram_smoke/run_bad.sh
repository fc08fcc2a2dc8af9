#!/bin/sh
# Broken settings for the smoke test

set -u
out=$1
rtl="rtl/common/async_fifo.sv rtl/common/reset_sync.sv rtl/common/sync_bits.sv
  rtl/sdram/sdram_countdown.sv rtl/sdram/sdram_ctrl.sv rtl/sdram/sdram_core.sv
  rtl/sdram/sdram_pins.sv rtl/sdram/sdram_channel.sv"
bench="tb/sdram_smoke/ecp5_io_models.sv tb/sdram_smoke/sdram_model.sv"
short="-Psdram_smoke_tb.OPERATIONS=400 -Psdram_smoke_tb.RESET_AT=200"
status=0

# Every case must end in FAIL and print its own error, so a bench that passes a bad
# controller, or fails for an unrelated reason, stops this script.
# run_case NAME EXPECTED-TEXT RTL-FILES IVERILOG-OPTIONS...
run_case() {
  name=$1; expect=$2; files=$3; shift 3
  echo "run_bad: $name, expecting \"$expect\""
  # shellcheck disable=SC2086
  iverilog -g2012 -o "$out/bad_$name.vvp" $short "$@" rtl/pkg/policer_pkg.sv \
    tb/sdram_smoke/sdram_smoke_tb.sv $files $bench 2>&1 | grep -v "sorry: constant selects"
  vvp -n "$out/bad_$name.vvp" > "$out/bad_$name.log" 2>&1
  if grep -q "^sdram_smoke: FAIL" "$out/bad_$name.log" && grep -q "$expect" "$out/bad_$name.log"; then
    echo "run_bad: $name failed as it should"
  else
    echo "run_bad: $name was not caught, see $out/bad_$name.log"
    status=1
  fi
}

# mutate NAME EXPECTED-TEXT FILE SED-EXPRESSION IVERILOG-OPTIONS...
mutate() {
  name=$1; expect=$2; file=$3; expression=$4
  shift 4
  mkdir -p "$out/mutant_$name"
  copy="$out/mutant_$name/$(basename "$file")"
  sed "$expression" "$file" > "$copy"
  if cmp -s "$file" "$copy"; then
    echo "run_bad: $name left $file unchanged"
    status=1
    return
  fi
  files=$(echo "$rtl" | tr ' ' '\n' | sed "s#^$file\$#$copy#" | tr '\n' ' ')
  run_case "$name" "$expect" "$files" -s sdram_smoke_tb "$@"
}

# bench settings
run_case capture_early "read data" "$rtl" -s sdram_smoke_tb -Psdram_smoke_tb.READ_CAPTURE=3
run_case capture_late "read data" "$rtl" -s sdram_smoke_tb -Psdram_smoke_tb.READ_CAPTURE=5
run_case clock_in_phase "command setup" "$rtl" -s sdram_smoke_tb -Psdram_smoke_tb.PHASE_NS=0.0
run_case short_trcd "tRCD" "$rtl" -s sdram_smoke_tb -s bad_trcd tb/sdram_smoke/bad_trcd.sv

# controller faults
mutate intake_in_reset "request taken in reset" rtl/sdram/sdram_ctrl.sv \
  's/assign req_pop   = state != ST_START \&\& /assign req_pop   = /'
mutate cke_follows_reset "CKE dropped during an sdram reset" rtl/sdram/sdram_ctrl.sv \
  "s/cke_q  <= 1'b1;/cke_q  <= running;/"
mutate short_turnaround "driven from both ends" rtl/sdram/sdram_ctrl.sv \
  's/READ_TO_WRITE  = CAS_LATENCY + BURST + 1;/READ_TO_WRITE  = CAS_LATENCY + BURST;/'

# Without the purge during initialisation, a request queued in the first short window meets its
# epoch again after the ninth release of the storm.
mutate no_purge_in_init "unexpected completion" rtl/sdram/sdram_ctrl.sv \
  's/assign in_accept = in_valid \&\& (in_stale || (intake_open \&\& |(in_select \& bank_room)));/assign in_accept = in_valid \&\& intake_open \&\& (in_stale || |(in_select \& bank_room));/' \
  -Psdram_smoke_tb.RESETS=9
mutate init_skipped "asserted after initialisation" rtl/sdram/sdram_ctrl.sv \
  's/if (init_zero) state <= ST_WAIT;/if (init_zero) state <= ST_RUN;/' -Psdram_smoke_tb.RESETS=9
mutate epoch_stuck "did not step" rtl/sdram/sdram_core.sv \
  's/sd_epoch <= sd_epoch + 1.b1;/sd_epoch <= sd_epoch;/' -Psdram_smoke_tb.RESETS=9
mutate first_beat_inverted "checked against their last write, [1-9]" rtl/sdram/sdram_ctrl.sv \
  's/io_dq_out  <= front_data\[31:0\];/io_dq_out  <= ~front_data[31:0];/'
run_case window_past_init "before the last release" "$rtl" -s sdram_smoke_tb -Psdram_smoke_tb.RESETS=2 \
  -Psdram_smoke_tb.WINDOW=26000

if [ $status -eq 0 ]; then echo "run_bad: PASS"; else echo "run_bad: FAIL"; fi
exit $status
