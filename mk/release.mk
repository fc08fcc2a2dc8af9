# Release checks: netlist smoke test and four-state run

RELEASE_BUILD := $(BUILD)/release
NETLIST_DIR   := $(RELEASE_BUILD)/netlist

# This file is read before mk/top.mk, so the sources and cell libraries are named here again.
RELEASE_PKGS  := rtl/pkg/policer_pkg.sv $(sort $(filter-out rtl/pkg/policer_pkg.sv,$(wildcard rtl/*/*_pkg.sv)))
RELEASE_SRCS  := $(RELEASE_PKGS) $(sort $(filter-out %_pkg.sv,$(wildcard rtl/*/*.sv)))
RELEASE_CELLS := /usr/local/share/yosys/ecp5

.PHONY: netlist-synth netlist-smoke fourstate fourstate-mutant

FULL_TARGETS += netlist-smoke fourstate fourstate-mutant

# Signals that the testbench reads through the hierarchy. They keep their names through
# synthesis, so the trace logic behind them stays in this netlist although the image drops it.
NETLIST_TAPS := trace_valid trace_op trace_fate clk stat_hit stat_miss stat_park park_level miss_level wb_busy wb_pending
NETLIST_KEEP := $(foreach tap,$(NETLIST_TAPS),w:u_core.g_lane*.u_lane.$(tap)) \
	w:u_sdram_a.u_core.sd_epoch w:u_sdram_b.u_core.sd_epoch w:res_valid w:res_ready

NETLIST_SCRIPT = read_slang -v $(RELEASE_CELLS)/cells_bb.v -v $(BUILD)/top/ecp5_sim_cells_bb.v --top policer_top $(RELEASE_SRCS); \
	setattr -set keep 1 $(NETLIST_KEEP); script flow/synth.ys; rename policer_top policer_netlist; \
	write_verilog -noattr $@.tmp

# synthesized netlist, rerun when a source, the script or the kept signals change
$(NETLIST_DIR)/netlist.stamp: top-inputs
	@mkdir -p $(@D)
	@$(CONTENT_STAMP) $@ --text='$(value NETLIST_SCRIPT) $(NETLIST_KEEP)' --command "yosys -V" \
		$(RELEASE_SRCS) flow/synth.ys

$(NETLIST_DIR)/policer_netlist.v: $(NETLIST_DIR)/netlist.stamp | $(BUILD)/top/ecp5_sim_cells_bb.v
	@mkdir -p $(@D)
	@echo "netlist-synth: yosys on $(words $(RELEASE_SRCS)) files, log in $(NETLIST_DIR)/synth.log"
	@start=$$(date +%s); yosys -q -l $(NETLIST_DIR)/synth.log -p "$(NETLIST_SCRIPT)" > /dev/null; \
		echo "netlist-synth: $$(( $$(date +%s) - start )) s"
	mv $@.tmp $@

netlist-synth: $(NETLIST_DIR)/policer_netlist.v

# Inline the logic cells (LUT4, CCU2C, TRELLIS_FF, TRELLIS_DPR16X4) from the Yosys models, so that
# Verilator reads assignments and always blocks rather than about 122,000 cell instances.
# DP16KD, MULT18X18D, TRELLIS_IO and the clock and I/O primitives stay cells for the testbench's
# models. The kept signals are marked again, because the netlist file has lost its attributes.
NETLIST_FLATTEN = read_verilog -lib $(RELEASE_CELLS)/cells_bb.v; read_verilog -overwrite $(RELEASE_CELLS)/cells_sim.v; \
	blackbox TRELLIS_IO; read_verilog $<; hierarchy -top policer_netlist; proc; flatten -noscopeinfo; \
	setattr -set keep 1 $(NETLIST_KEEP); opt_expr -keepdc; opt_clean -purge; hierarchy -top policer_netlist; \
	tee -o $(NETLIST_DIR)/flat_cells.txt stat; write_verilog -noattr $@.tmp

$(NETLIST_DIR)/policer_flat.v: $(NETLIST_DIR)/policer_netlist.v
	@echo "netlist-flatten: yosys inlines the logic cells, log in $(NETLIST_DIR)/flatten.log"
	@start=$$(date +%s); yosys -q -l $(NETLIST_DIR)/flatten.log -p "$(NETLIST_FLATTEN)" > /dev/null; \
		echo "netlist-flatten: $$(( $$(date +%s) - start )) s, $$(wc -l < $@.tmp) lines"
	mv $@.tmp $@

# Fit the remaining vendor cells to the testbench's models, and wrap the netlist in the hierarchy
# that the testbench reads.
$(NETLIST_DIR)/policer_top_shim.sv: $(NETLIST_DIR)/policer_flat.v tb/netlist/make_shim.py tb/fourstate/prepare.py
	python3 tb/fourstate/prepare.py $< --top policer_netlist --models $(FOURSTATE_MODELS) \
		--output $(NETLIST_DIR)/policer_fitted.v
	python3 tb/netlist/make_shim.py $(NETLIST_DIR)/policer_fitted.v --output $@

# The testbench as tb-build makes it, on the netlist, with the testbench's own I/O and PLL models.
# Keep --output-groups 0. Without it Verilator joins its C++ into one file per build job, and the
# netlist then compiles as a few units of about 70 MB each, which the compile jobs cannot share.
NETLIST_JOBS   ?= 3
NETLIST_MODELS := tb/netlist/DP16KD.v tb/netlist/MULT18X18D.v tb/netlist/io_cells.v
NETLIST_TB     := $(wildcard tb/*.sv tb/*.cpp tb/tests/*.svh tb/sim_models/*.v tb/bench/*standin.sv) \
	tb/sdram_smoke/ecp5_io_models.sv model/policer_model.cpp model/policer_model.h

$(NETLIST_DIR)/sim/tb_top: $(NETLIST_DIR)/policer_top_shim.sv $(NETLIST_MODELS) $(NETLIST_TB)
	@mkdir -p $(@D)
	@echo "netlist-smoke: verilating the netlist, log in $(NETLIST_DIR)/verilator.log"
	@start=$$(date +%s); verilator $(TB_VFLAGS) -Wno-MODDUP +define+TB_NETLIST -j $(NETLIST_JOBS) --output-groups 0 \
		--top-module tb_top -Mdir $(@D) -o tb_top -Itb -Itb/tests $(NETLIST_MODELS) $(TB_SIM_LIB) \
		rtl/pkg/policer_pkg.sv $(NETLIST_DIR)/policer_fitted.v $(NETLIST_DIR)/policer_top_shim.sv \
		tb/tb_pkg.sv $(TB_MODELS) tb/tb_top.sv $(TB_CHECKER) $(TB_MODEL) \
		-CFLAGS "$(TB_CFLAGS) -DTB_WITH_MODEL -I$(CURDIR)/model" > $(NETLIST_DIR)/verilator.log 2>&1 \
		|| { tail -30 $(NETLIST_DIR)/verilator.log; exit 1; }; \
		echo "netlist-smoke: built in $$(( $$(date +%s) - start )) s"

netlist-smoke: $(NETLIST_DIR)/sim/tb_top
	@echo "netlist-smoke: test smoke on the netlist"
	@start=$$(date +%s); $< +test=smoke +limit_us=3000 > $(NETLIST_DIR)/smoke.log 2>&1; \
		tail -5 $(NETLIST_DIR)/smoke.log; echo "netlist-smoke: ran in $$(( $$(date +%s) - start )) s"
	@grep -q "^PASS smoke" $(NETLIST_DIR)/smoke.log && ! grep -q "^FAIL" $(NETLIST_DIR)/smoke.log

# Four-state run. Icarus cannot read the design's SystemVerilog, so Yosys elaborates it first and
# writes it as plain Verilog, before any optimisation. Registers without a reset start unknown.
FOURSTATE_DIR    := $(RELEASE_BUILD)/fourstate
FOURSTATE_BENCH  := tb/fourstate/fourstate_tb.sv tb/fourstate/prepare.py

# primitive models and stand-ins, chosen as mk/tb.mk chooses them
FOURSTATE_MODELS := $(sort $(wildcard tb/sim_models/*.v tb/sim_models/*.sv))
FOURSTATE_MODELS += $(if $(wildcard tb/sim_models/ODDRX1F.v),,tb/sdram_smoke/ecp5_io_models.sv)
FOURSTATE_MODELS += $(if $(wildcard tb/sim_models/EHXPLLL.v),,tb/bench/ecp5_pll_standin.sv)
FOURSTATE_MODELS += $(if $(wildcard tb/sim_models/USRMCLK.v),,tb/bench/ecp5_usrmclk_standin.sv)

# elaborate, fit the vendor cells to the models, list the control signals and compile
define fourstate_build
	@mkdir -p $(@D)
	@echo "fourstate: elaborating $(2) with yosys"
	cd $(1) && yosys -q -l $(abspath $(@D))/elaborate.log -p "read_slang -v $(RELEASE_CELLS)/cells_bb.v \
		-v $(abspath $(BUILD)/top/ecp5_sim_cells_bb.v) --top policer_top $(RELEASE_SRCS); proc; bwmuxmap; \
		write_verilog -noattr $(abspath $(@D))/policer_rtl.v" > /dev/null
	python3 tb/fourstate/prepare.py $(@D)/policer_rtl.v --models $(FOURSTATE_MODELS) \
		--output $(@D)/policer_fitted.v --checks $(@D)/control_checks.svh
	@echo "fourstate: compiling with iverilog -g2012"
	@start=$$(date +%s); iverilog -g2012 -I$(@D) -s fourstate_tb -o $@ $(FOURSTATE_MODELS) $(@D)/policer_fitted.v \
		tb/fourstate/fourstate_tb.sv 2> $(@D)/iverilog.log || { cat $(@D)/iverilog.log; exit 1; }; \
		echo "fourstate: compiled in $$(( $$(date +%s) - start )) s"
endef

$(FOURSTATE_DIR)/design/fourstate.vvp: $(RELEASE_SRCS) $(FOURSTATE_MODELS) $(FOURSTATE_BENCH) | $(BUILD)/top/ecp5_sim_cells_bb.v
	$(call fourstate_build,.,the design)

fourstate: $(FOURSTATE_DIR)/design/fourstate.vvp
	@start=$$(date +%s); cd $(FOURSTATE_DIR)/design && vvp -n fourstate.vvp $(FOURSTATE_ARGS) | tee run.log; \
		echo "fourstate: ran in $$(( $$(date +%s) - start )) s"
	@grep -q "^PASS fourstate" $(FOURSTATE_DIR)/design/run.log

# A copy of the design whose merge output valid has lost its reset. The register itself loads a
# known value in the first cycle after reset, so the run must catch the unknown values that it
# passed on during reset, which reach the transmit pins.
FOURSTATE_MUTANT := $(FOURSTATE_DIR)/mutant
MUTANT_FILE      := rtl/core/result_merge.sv

$(FOURSTATE_MUTANT)/fourstate.vvp: $(RELEASE_SRCS) $(FOURSTATE_MODELS) $(FOURSTATE_BENCH) | $(BUILD)/top/ecp5_sim_cells_bb.v
	rm -rf $(FOURSTATE_MUTANT)/copy && mkdir -p $(FOURSTATE_MUTANT)/copy
	cp -r rtl $(FOURSTATE_MUTANT)/copy/
	sed -i "s/^      res_valid <= '0;/      res_valid <= res_valid;/" $(FOURSTATE_MUTANT)/copy/$(MUTANT_FILE)
	@test "$$(diff $(MUTANT_FILE) $(FOURSTATE_MUTANT)/copy/$(MUTANT_FILE) | grep -c '^>')" = 1 \
		|| { echo "fourstate-mutant: the reset of res_valid was not found exactly once"; exit 1; }
	$(call fourstate_build,$(FOURSTATE_MUTANT)/copy,the mutated copy)

fourstate-mutant: $(FOURSTATE_MUTANT)/fourstate.vvp
	cd $(FOURSTATE_MUTANT) && vvp -n fourstate.vvp +limit_us=15 +no_rx | tee run.log
	@grep -q "^FAIL fourstate" $(FOURSTATE_MUTANT)/run.log && grep -q "X or Z on port " $(FOURSTATE_MUTANT)/run.log \
		|| { echo "fourstate-mutant: the unreset register was not caught"; exit 1; }
	@echo "fourstate-mutant: caught as intended"

# Whole-table bulk initialisation. The meter core, with its lanes and sweep engine, writes all
# 8,388,608 entries through both SDRAM channels and their models at full width. INIT_FULL_ARGS
# passes plusargs, for example +count=65536 for a short range or +skip_bucket=12345 to plant a
# skipped bucket.
.PHONY: init-full

INIT_FULL_DIR   := $(RELEASE_BUILD)/init_full
INIT_FULL_RTL   := rtl/pkg/policer_pkg.sv rtl/lane/secded_pkg.sv \
	$(sort $(wildcard rtl/common/*.sv rtl/core/*.sv rtl/sdram/*.sv)) \
	$(filter-out %_pkg.sv,$(sort $(wildcard rtl/lane/*.sv)))
INIT_FULL_BENCH := rtl/pkg/policer_pkg.sv tb/tb_pkg.sv tb/sdram_model.sv tb/init_full/init_full_tb.sv tb/tb_checker.cpp
INIT_FULL_ARGS  ?=
INIT_FULL_JOBS  ?= 3

FULL_TARGETS += init-full

$(INIT_FULL_DIR)/init_full: $(INIT_FULL_RTL) $(INIT_FULL_BENCH) tb/sdram_smoke/ecp5_io_models.sv
	@mkdir -p $(@D)
	@echo "init-full: verilating the bench, log in $(@D)/verilator.log"
	verilator $(TB_VFLAGS) -j $(INIT_FULL_JOBS) --top-module init_full_tb -Mdir $(@D) -o init_full \
	  tb/sdram_smoke/ecp5_io_models.sv $(INIT_FULL_RTL) tb/tb_pkg.sv tb/sdram_model.sv tb/init_full/init_full_tb.sv \
	  $(TB_CHECKER) -CFLAGS "-O2 -std=c++17" > $(@D)/verilator.log 2>&1 || { tail -30 $(@D)/verilator.log; exit 1; }

init-full: $(INIT_FULL_DIR)/init_full
	@start=$$(date +%s); $< $(INIT_FULL_ARGS) | tee $(INIT_FULL_DIR)/run.log; \
		echo "init-full: ran in $$(( $$(date +%s) - start )) s of wall time" | tee -a $(INIT_FULL_DIR)/run.log
	@grep -q "^PASS init_full" $(INIT_FULL_DIR)/run.log && ! grep -q "^FAIL" $(INIT_FULL_DIR)/run.log
