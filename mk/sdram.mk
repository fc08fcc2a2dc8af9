# SDRAM channel

SDRAM_OUT    := $(BUILD)/sdram
SDRAM_COMMON := rtl/pkg/policer_pkg.sv rtl/common/async_fifo.sv rtl/common/reset_sync.sv rtl/common/sync_bits.sv
SDRAM_CORE   := $(SDRAM_COMMON) rtl/sdram/sdram_countdown.sv rtl/sdram/sdram_ctrl.sv rtl/sdram/sdram_core.sv
SDRAM_RTL    := $(SDRAM_CORE) rtl/sdram/sdram_pins.sv rtl/sdram/sdram_channel.sv
SDRAM_MODELS := tb/sdram_smoke/ecp5_io_models.sv tb/sdram_smoke/sdram_model.sv
SDRAM_SEEDS  := 1 2 3 4

LINT_TARGETS += sdram-lint
TEST_TARGETS += sdram-smoke
FULL_TARGETS += sdram-smoke-bad sdram-ooc sdram-pack

.PHONY: sdram-lint sdram-smoke sdram-smoke-bad sdram-ooc sdram-pack

sdram-lint:
	verilator --lint-only -Wall tb/sdram_smoke/lint.vlt $(SDRAM_RTL) tb/sdram_smoke/ecp5_io_models.sv --top-module sdram_channel

# Drop the Icarus notes about always_comb blocks that read part of a struct.
$(SDRAM_OUT)/smoke.vvp: $(SDRAM_RTL) $(SDRAM_MODELS) tb/sdram_smoke/sdram_smoke_tb.sv
	mkdir -p $(SDRAM_OUT)
	iverilog -g2012 -o $@ -s sdram_smoke_tb rtl/pkg/policer_pkg.sv tb/sdram_smoke/sdram_smoke_tb.sv \
	  $(filter-out rtl/pkg/policer_pkg.sv,$(SDRAM_RTL)) $(SDRAM_MODELS) 2>&1 | grep -v "sorry: constant selects" || true
	test -s $@

# Nine short resets in a row bring the three-bit epoch round to its starting value.
SDRAM_STORM := -Psdram_smoke_tb.RESETS=9 -Psdram_smoke_tb.OPERATIONS=1500 -Psdram_smoke_tb.RESET_AT=700

$(SDRAM_OUT)/storm.vvp: $(SDRAM_RTL) $(SDRAM_MODELS) tb/sdram_smoke/sdram_smoke_tb.sv
	mkdir -p $(SDRAM_OUT)
	iverilog -g2012 -o $@ -s sdram_smoke_tb $(SDRAM_STORM) rtl/pkg/policer_pkg.sv tb/sdram_smoke/sdram_smoke_tb.sv \
	  $(filter-out rtl/pkg/policer_pkg.sv,$(SDRAM_RTL)) $(SDRAM_MODELS) 2>&1 | grep -v "sorry: constant selects" || true
	test -s $@

sdram-smoke: $(SDRAM_OUT)/smoke.vvp $(SDRAM_OUT)/storm.vvp
	vvp -n $(SDRAM_OUT)/smoke.vvp | tee $(SDRAM_OUT)/smoke.log
	grep -q "^sdram_smoke: PASS" $(SDRAM_OUT)/smoke.log
	vvp -n $(SDRAM_OUT)/storm.vvp | tee $(SDRAM_OUT)/storm.log
	grep -q "^sdram_smoke: PASS" $(SDRAM_OUT)/storm.log

# Every broken setting and controller fault must fail, and for its own reason.
sdram-smoke-bad:
	mkdir -p $(SDRAM_OUT)
	tb/sdram_smoke/run_bad.sh $(SDRAM_OUT)

$(SDRAM_OUT)/sdram_core.json: $(SDRAM_CORE)
	mkdir -p $(SDRAM_OUT)
	yosys -q -l $(SDRAM_OUT)/core_yosys.log -p "read_slang $(SDRAM_CORE) --top sdram_core; \
	  synth_ecp5 -nowidelut -top sdram_core -json $@; tee -o $(SDRAM_OUT)/core_stat.txt stat"

# Run the seeds two at a time.
sdram-ooc: $(SDRAM_OUT)/sdram_core.json
	for seed in $(SDRAM_SEEDS); do echo "$$seed"; done | xargs -P 2 -I{} sh -c \
	  'echo "sdram-ooc: seed {}"; nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
	   --json $< --pre-pack tb/sdram_smoke/ooc_clocks.py --seed {} > $(SDRAM_OUT)/ooc_seed{}.log 2>&1; true'
	python3 tb/sdram_smoke/ooc_report.py $(SDRAM_OUT) $(SDRAM_SEEDS) | tee $(SDRAM_OUT)/ooc_summary.txt
	grep -q "^sdram-ooc: PASS" $(SDRAM_OUT)/ooc_summary.txt

$(SDRAM_OUT)/pack.json: $(SDRAM_RTL) tb/sdram_smoke/sdram_pack_top.sv
	mkdir -p $(SDRAM_OUT)
	yosys -q -l $(SDRAM_OUT)/pack_yosys.log -p "read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v; \
	  read_slang $(SDRAM_RTL) tb/sdram_smoke/sdram_pack_top.sv --top sdram_pack_top; \
	  synth_ecp5 -nowidelut -top sdram_pack_top -json $@"

sdram-pack: $(SDRAM_OUT)/pack.json
	python3 tb/sdram_smoke/pack_lpf.py $(SDRAM_OUT)/pack.lpf
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $< --lpf $(SDRAM_OUT)/pack.lpf \
	  --write $(SDRAM_OUT)/pack_routed.json > $(SDRAM_OUT)/pack_pnr.log 2>&1 || (tail -20 $(SDRAM_OUT)/pack_pnr.log; false)
	grep "Max frequency" $(SDRAM_OUT)/pack_pnr.log | tail -2
	python3 tb/sdram_smoke/pack_check.py $(SDRAM_OUT)/pack_routed.json
