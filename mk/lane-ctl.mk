# Meter lane control

LANE_CTL_BUILD := $(BUILD)/lane-ctl
LANE_CTL_DEV   := tb/lane_ctl_dev
LANE_CTL_VLT   := $(LANE_CTL_DEV)/lint.vlt
LANE_CTL_SRC   := rtl/pkg/policer_pkg.sv rtl/lane/secded_pkg.sv rtl/lane/secded_encode.sv \
                  rtl/lane/secded_decode.sv rtl/lane/refill_product.sv rtl/lane/meter_step.sv \
                  $(sort $(wildcard rtl/lane/lane_*.sv)) rtl/lane/meter_lane.sv
LANE_CTL_BENCH := $(LANE_CTL_BUILD)/obj_lane/lane_tb
LANE_CTL_WRAP  := $(LANE_CTL_DEV)/meter_lane_synth.sv
LANE_CTL_SEEDS := 4
LANE_CTL_OPS   := 20000
LANE_CTL_FREQ  := 120
LANE_CTL_PNR_SEEDS := 1 2 3 4
LANE_CTL_FLOOR := 100

LINT_TARGETS += lane-ctl-lint
TEST_TARGETS += lane-ctl-test
FULL_TARGETS += lane-ctl-ooc

.PHONY: lane-ctl-lint lane-ctl-test lane-ctl-premise lane-ctl-synth lane-ctl-blocks lane-ctl-ooc

lane-ctl-lint:
	verilator --lint-only -Wall $(LANE_CTL_VLT) $(LANE_CTL_SRC) $(LANE_CTL_WRAP) --top-module meter_lane_synth

$(LANE_CTL_BENCH): $(LANE_CTL_SRC) $(LANE_CTL_DEV)/lane_tb.cpp model/policer_model.cpp model/policer_model.h
	@mkdir -p $(@D)
	verilator --cc --exe --build -j 2 -Wall --assert $(LANE_CTL_VLT) $(LANE_CTL_SRC) \
	  $(CURDIR)/$(LANE_CTL_DEV)/lane_tb.cpp $(CURDIR)/model/policer_model.cpp --top-module meter_lane \
	  -Mdir $(@D) -CFLAGS "-O1 -I$(CURDIR)/model" -o lane_tb

# one run per scenario and seed
LANE_CTL_SCENARIOS := random reissue forward no_victim claim_order claim_overtaken pinned sweep_write \
                      refill_pending refill_reset write_stall flush flush_reset flush_drop sweep_reject \
                      sweep_reject_entries chain_end chain_stall claim_pinned retag_window dw_forward \
                      drop_busy claim_starve reject_pick drop_late_fill drop_no_entry replay_starve \
                      flag_expiry expiry_held_epoch

# Scenarios of rules that the lane does not follow yet. Each must fail on seed 1 until it does, and
# a pass stops the run so that the scenario moves to the list above.
LANE_CTL_MISSES :=

lane-ctl-test: $(LANE_CTL_BENCH)
	@for scenario in $(LANE_CTL_SCENARIOS); do \
	  for seed in $$(seq 1 $(LANE_CTL_SEEDS)); do \
	    $(LANE_CTL_BENCH) $$scenario $$seed $(LANE_CTL_OPS) || exit 1; \
	  done; \
	done
	@for scenario in $(LANE_CTL_MISSES); do \
	  if $(LANE_CTL_BENCH) $$scenario 1 $(LANE_CTL_OPS) > $(LANE_CTL_BUILD)/$$scenario.log 2>&1; then \
	    echo "lane_tb: scenario $$scenario passed but is listed as a known miss"; exit 1; \
	  fi; \
	  echo "lane_tb: scenario $$scenario failed as a known miss, log in $(LANE_CTL_BUILD)/$$scenario.log"; \
	done

# A drain forced inside the in-flight flags' count after a core reset is an input that the core never
# gives, so the lane's assertion must stop the run. Not part of CI.
lane-ctl-premise: $(LANE_CTL_BENCH)
	@echo "lane_tb: running drop_in_count, which the lane must stop"
	@if $(LANE_CTL_BENCH) drop_in_count 1 $(LANE_CTL_OPS) > $(LANE_CTL_BUILD)/drop_in_count.log 2>&1; then \
	  echo "lane_tb: drop_in_count passed, log in $(LANE_CTL_BUILD)/drop_in_count.log"; exit 1; \
	fi
	@grep "Assertion failed.*drain forced while the in-flight flags" $(LANE_CTL_BUILD)/drop_in_count.log || \
	  { echo "lane_tb: drop_in_count failed without the lane's assertion, log in" \
	    "$(LANE_CTL_BUILD)/drop_in_count.log"; exit 1; }

# The lane is synthesized inside a wrapper that leaves the trace port open, as the core does, so
# the logic that only feeds the trace is pruned. A second run keeps the hierarchy for a per-module
# count, and nextpnr packs the netlist to count the logic cells that the device must hold.
$(LANE_CTL_BUILD)/meter_lane.json: $(LANE_CTL_SRC) $(LANE_CTL_WRAP) $(LANE_CTL_DEV)/check_lane.py
	@mkdir -p $(@D)
	yosys -q -l $(LANE_CTL_BUILD)/meter_lane.synth.log -p "read_slang $(LANE_CTL_SRC) $(LANE_CTL_WRAP) \
	  --top meter_lane_synth; synth_ecp5 -nowidelut -top meter_lane_synth -json $@.part; \
	  tee -q -o $(LANE_CTL_BUILD)/meter_lane.stat stat"
	mv $@.part $@

$(LANE_CTL_BUILD)/meter_lane.pack.log: $(LANE_CTL_BUILD)/meter_lane.json
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --pack-only --json $< \
	  -l $@.part > /dev/null 2>&1 || true
	mv $@.part $@

$(LANE_CTL_BUILD)/meter_lane.hier.stat: $(LANE_CTL_SRC)
	@mkdir -p $(@D)
	yosys -q -l $(LANE_CTL_BUILD)/meter_lane.hier.log -p "read_slang --keep-hierarchy $(LANE_CTL_SRC) \
	  --top meter_lane; synth_ecp5 -nowidelut -noflatten -top meter_lane; tee -q -o $@.part stat"
	python3 $(LANE_CTL_DEV)/check_lane.py modules $@.part
	mv $@.part $@

# cells of each section of the lane, split into submodules by source line
$(LANE_CTL_BUILD)/meter_lane.blocks.stat: $(LANE_CTL_SRC) $(LANE_CTL_DEV)/lane_blocks.py
	@mkdir -p $(@D)
	python3 $(LANE_CTL_DEV)/lane_blocks.py rtl/lane/meter_lane.sv $(LANE_CTL_BUILD)/meter_lane.blocks.ys
	yosys -q -l $(LANE_CTL_BUILD)/meter_lane.blocks.log -p "read_slang --keep-hierarchy $(LANE_CTL_SRC) \
	  --top meter_lane; hierarchy -top meter_lane; proc; opt -nodffe -nosdff; memory -nomap; opt_clean; \
	  script $(LANE_CTL_BUILD)/meter_lane.blocks.ys; submod; synth_ecp5 -nowidelut -noflatten -top meter_lane; \
	  tee -q -o $@.part stat"
	python3 $(LANE_CTL_DEV)/check_lane.py modules $@.part
	mv $@.part $@

lane-ctl-blocks: $(LANE_CTL_BUILD)/meter_lane.blocks.stat

# the cell limits are checked after place and route so that a size miss still reports its timing
lane-ctl-synth: $(LANE_CTL_BUILD)/meter_lane.json $(LANE_CTL_BUILD)/meter_lane.hier.stat \
  $(LANE_CTL_BUILD)/meter_lane.pack.log
	python3 $(LANE_CTL_DEV)/check_lane.py packed $(LANE_CTL_BUILD)/meter_lane.pack.log; \
	  packed=$$?; python3 $(LANE_CTL_DEV)/check_lane.py cells $(LANE_CTL_BUILD)/meter_lane.stat && exit $$packed

# out-of-context place and route, one seed per job; run with -j2 for two side by side
$(LANE_CTL_BUILD)/meter_lane.seed%.log: $(LANE_CTL_BUILD)/meter_lane.json
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --json $< --freq $(LANE_CTL_FREQ) \
	  --seed $* -l $@.part > /dev/null 2>&1 || true
	mv $@.part $@

lane-ctl-ooc: $(foreach seed,$(LANE_CTL_PNR_SEEDS),$(LANE_CTL_BUILD)/meter_lane.seed$(seed).log)
	python3 $(LANE_CTL_DEV)/check_lane.py seeds $(LANE_CTL_FREQ) $(LANE_CTL_FLOOR) $^ ; \
	  seeds=$$?; python3 $(LANE_CTL_DEV)/check_lane.py cells $(LANE_CTL_BUILD)/meter_lane.stat && exit $$seeds
