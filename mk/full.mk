# Full-length rate runs (outside CI)

FULL_BUILD  := $(BUILD)/full
FULL_LOGS   := $(FULL_BUILD)/logs
FULL_CFLAGS := -O2 -std=c++17
FULL_DEPS   := $(wildcard rtl/*/*.sv tb/*.sv tb/*.cpp tb/tests/*.svh tb/sim_models/* tb/bench/*.sv \
                 tb/sdram_smoke/*.sv model/*.cpp model/*.h)

.PHONY: full-tb-build full-runs

# tb_top as in CI, but compiled with -O2, which the long runs repay
$(FULL_BUILD)/sim/tb_top: $(FULL_DEPS)
	@mkdir -p $(@D)
	verilator $(TB_VFLAGS) -j 3 --top-module tb_top -Mdir $(@D) -o tb_top -Itb -Itb/tests \
	  $(TB_SIM_LIB) $(TB_RTL) tb/tb_pkg.sv $(TB_MODELS) tb/tb_top.sv \
	  $(TB_CHECKER) $(TB_MODEL) -CFLAGS "$(FULL_CFLAGS) -DTB_WITH_MODEL -I$(CURDIR)/model"

full-tb-build: $(FULL_BUILD)/sim/tb_top

# three runs at a time, each on one core
full-runs: full-tb-build
	$(TB_RUNNER) tb/tests/full.txt --logs $(FULL_LOGS) --jobs 3 --timeout 7200 \
	  --binary top=$(FULL_BUILD)/sim/tb_top $(if $(TEST),--only $(TEST))

FULL_TARGETS += full-runs
