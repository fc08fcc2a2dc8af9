# Flash window

FLASH_BUILD  := $(BUILD)/flash
FLASH_DEV    := tb/flash_dev
FLASH_VLT    := $(FLASH_DEV)/lint.vlt
FLASH_SRCS   := rtl/host/flash_window.sv
FLASH_BENCH  := $(FLASH_DEV)/spi_nor_model.sv $(FLASH_DEV)/flash_bench.sv
FLASH_SEEDS  := 1 2

LINT_TARGETS += flash-lint
TEST_TARGETS += flash-test
FULL_TARGETS += flash-mutants flash-ooc

.PHONY: flash-lint flash-test flash-mutants flash-ooc

flash-lint:
	verilator --lint-only -Wall $(FLASH_VLT) $(FLASH_SRCS) --top-module flash_window

$(FLASH_BUILD)/bench/flash_bench: $(FLASH_SRCS) $(FLASH_BENCH) $(FLASH_VLT)
	@mkdir -p $(@D)
	verilator --binary --timing --timescale 1ps/1ps -j 2 -Wall -Wno-fatal $(FLASH_VLT) $(FLASH_SRCS) \
	  $(FLASH_BENCH) --top-module flash_bench -Mdir $(@D) -o flash_bench > $(@D)/build.log 2>&1 \
	  || (cat $(@D)/build.log; exit 1)

flash-test: $(FLASH_BUILD)/bench/flash_bench
	@for seed in $(FLASH_SEEDS); do \
	  echo "flash-test: seed $$seed"; \
	  $< +seed=$$seed || exit 1; \
	done
	@echo "flash-test: a buffer word written and read in one cycle must be reported"
	@if $< +seed=1 +collide=1 > $(FLASH_BUILD)/bench/collide.log 2>&1; then \
	  echo "flash-test: FAIL, the bench passed with +collide=1"; exit 1; \
	elif ! grep -q "read and written in one cycle" $(FLASH_BUILD)/bench/collide.log; then \
	  cat $(FLASH_BUILD)/bench/collide.log; echo "flash-test: FAIL, +collide=1 failed without the window's message"; exit 1; \
	else \
	  echo "flash-test: reported as intended"; \
	fi

# every fault planted in a copy of the window must fail the bench
flash-mutants: $(FLASH_SRCS) $(FLASH_BENCH) $(FLASH_DEV)/run_mutants.py
	python3 $(FLASH_DEV)/run_mutants.py $(FLASH_BUILD)/mutants

# synthesis, then place and route out of context on two seeds side by side
$(FLASH_BUILD)/flash_window.json: $(FLASH_SRCS)
	@mkdir -p $(@D)
	yosys -q -l $(FLASH_BUILD)/flash_window.synth.log -p "read_slang --top flash_window $(FLASH_SRCS); \
	  synth_ecp5 -nowidelut -top flash_window; tee -q -o $(FLASH_BUILD)/flash_window.stat stat; write_json $@.part"
	mv $@.part $@

flash-ooc: $(FLASH_BUILD)/flash_window.json
	@echo "flash-ooc: nextpnr-ecp5 at 120 MHz (flow/ooc_core.sdc), seeds 1 and 2"
	@mkdir -p $(FLASH_BUILD)/ooc/seed1 $(FLASH_BUILD)/ooc/seed2
	@printf '%s\n' 1 2 | xargs -P 2 -I{} nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
	  --sdc flow/ooc_core.sdc --seed {} --json $< --log $(FLASH_BUILD)/ooc/seed{}/flash_window.pnr.log > /dev/null 2>&1 || true
	@status=0; for seed in 1 2; do \
	  echo "flash-ooc: seed $$seed"; \
	  python3 scripts/ooc_report.py $(FLASH_BUILD)/ooc/seed$$seed flash_window || status=1; \
	done; exit $$status
