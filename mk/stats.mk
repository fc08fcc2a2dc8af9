# Statistics counters

STATS_BUILD  := $(BUILD)/stats
STATS_DEV    := tb/stats_dev
STATS_VLT    := $(STATS_DEV)/lint.vlt
STATS_SRCS   := rtl/pkg/policer_pkg.sv rtl/common/reset_sync.sv rtl/common/sync_bits.sv \
                rtl/link/link_mailbox.sv rtl/core/statistics.sv
STATS_SEEDS  := 1 2
STATS_TARGET := 120
STATS_CELLS  := 2400

LINT_TARGETS += stats-lint
TEST_TARGETS += stats-test
FULL_TARGETS += stats-mutants stats-ooc

.PHONY: stats-lint stats-test stats-mutants stats-ooc

stats-lint:
	@echo "stats-lint: verilator -Wall on the unit and its bench"
	verilator --lint-only -Wall $(STATS_VLT) $(STATS_SRCS) --top-module statistics
	verilator --lint-only -Wall --timing --timescale 1ps/1ps $(STATS_VLT) $(STATS_SRCS) $(STATS_DEV)/stats_bench.sv --top-module stats_bench

$(STATS_BUILD)/bench/stats_bench: $(STATS_SRCS) $(STATS_DEV)/stats_bench.sv $(STATS_VLT)
	@mkdir -p $(@D)
	verilator --binary --timing --timescale 1ps/1ps -j 3 -O3 -Wall $(STATS_VLT) $(STATS_SRCS) $(STATS_DEV)/stats_bench.sv \
	  --top-module stats_bench -Mdir $(@D) -o stats_bench

stats-test: $(STATS_BUILD)/bench/stats_bench
	@for seed in $(STATS_SEEDS); do \
	  echo "stats-test: seed $$seed"; \
	  $< +seed=$$seed || exit 1; \
	done

# every fault planted in a copy of the unit must fail the bench
stats-mutants: $(STATS_SRCS) $(STATS_DEV)/stats_bench.sv $(STATS_DEV)/run_mutants.py
	python3 $(STATS_DEV)/run_mutants.py $(STATS_BUILD)/mutants

# synthesis, then place and route out of context on two seeds side by side
$(STATS_BUILD)/statistics.json: $(STATS_SRCS)
	@mkdir -p $(@D)
	yosys -q -l $(STATS_BUILD)/statistics.synth.log -p "read_slang --top statistics $(STATS_SRCS); \
	  synth_ecp5 -nowidelut -top statistics; tee -q -o $(STATS_BUILD)/statistics.stat stat; write_json $@.part"
	mv $@.part $@

stats-ooc: $(STATS_BUILD)/statistics.json $(STATS_DEV)/ooc_statistics.sdc $(STATS_DEV)/check_ooc.py
	@echo "stats-ooc: nextpnr-ecp5, core clock at $(STATS_TARGET) MHz and link clocks at 166 MHz, seeds 1 and 2"
	@printf '%s\n' 1 2 | xargs -P 2 -I{} nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
	  --sdc $(STATS_DEV)/ooc_statistics.sdc --seed {} --json $< \
	  --log $(STATS_BUILD)/statistics_seed{}.pnr.log > /dev/null 2>&1 || true
	python3 $(STATS_DEV)/check_ooc.py clk=$(STATS_TARGET),rx_clk=166,tx_clk=166 $(STATS_CELLS) \
	  $(STATS_BUILD)/statistics_seed1.pnr.log $(STATS_BUILD)/statistics_seed2.pnr.log
