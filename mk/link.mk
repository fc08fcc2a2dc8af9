# Receive and transmit links

LINK_DIR      := $(BUILD)/link
LINK_CELLS_BB := /usr/local/share/yosys/ecp5/cells_bb.v
LINK_PKGS     := rtl/pkg/policer_pkg.sv rtl/link/link_pkg.sv
LINK_SHARED   := rtl/common/sync_bits.sv rtl/common/reset_sync.sv rtl/common/async_fifo.sv \
                 rtl/link/link_mailbox.sv rtl/link/link_clock_start.sv rtl/link/link_prefetch.sv \
                 rtl/link/link_ebr_fifo.sv
LINK_RX       := rtl/link/rx_link_train.sv rtl/link/rx_link_framer.sv rtl/link/rx_link_fifo.sv \
                 rtl/link/rx_link.sv
LINK_TX       := rtl/link/tx_link_framer.sv rtl/link/tx_link.sv
LINK_PHY      := rtl/link/rx_link_phy.sv rtl/link/tx_link_phy.sv
LINK_RTL      := $(LINK_PKGS) $(LINK_SHARED) $(LINK_RX) $(LINK_TX)
LINK_MODELS   := $(sort $(wildcard tb/sim_models/*.v))
LINK_BENCH    := tb/link/link_bench_pkg.sv
LINK_VFLAGS   := --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style

# timing aims: a third above 125 MHz and 90 MHz
LINK_FAST_MHZ := 166
LINK_CORE_MHZ := 120
LINK_SEED     ?= 1

.PHONY: lint-link test-link time-link io-link mutants-link
LINT_TARGETS += lint-link
TEST_TARGETS += test-link
FULL_TARGETS += time-link io-link mutants-link

lint-link:
	@echo "lint-link: verilator -Wall on rx_link and tx_link"
	verilator --lint-only -Wall --top-module rx_link rtl/link/link.vlt -v $(LINK_CELLS_BB) \
		$(LINK_RTL) $(LINK_PHY)
	verilator --lint-only -Wall --top-module tx_link rtl/link/link.vlt -v $(LINK_CELLS_BB) \
		$(LINK_RTL) $(LINK_PHY)
	@echo "lint-link: clean"

# smoke benches, bit by bit through the I/O models
$(LINK_DIR)/sim_rx/tb_rx_link: $(LINK_RTL) $(LINK_PHY) $(LINK_MODELS) $(LINK_BENCH) tb/link/tb_rx_link.sv
	@mkdir -p $(@D)
	@echo "test-link: building tb_rx_link"
	verilator $(LINK_VFLAGS) --top-module tb_rx_link -Mdir $(@D) -o tb_rx_link \
		$(LINK_PKGS) $(LINK_BENCH) $(filter-out $(LINK_PKGS),$(LINK_RTL)) $(LINK_PHY) $(LINK_MODELS) \
		tb/link/tb_rx_link.sv > $(@D)/build.log

# the transmit bench feeds the link through the result merge
$(LINK_DIR)/sim_tx/tb_tx_link: $(LINK_RTL) $(LINK_PHY) $(LINK_MODELS) $(LINK_BENCH) rtl/core/result_merge.sv tb/link/tb_tx_link.sv
	@mkdir -p $(@D)
	@echo "test-link: building tb_tx_link"
	verilator $(LINK_VFLAGS) --top-module tb_tx_link -Mdir $(@D) -o tb_tx_link \
		$(LINK_PKGS) $(LINK_BENCH) $(filter-out $(LINK_PKGS),$(LINK_RTL)) $(LINK_PHY) $(LINK_MODELS) \
		rtl/core/result_merge.sv tb/link/tb_tx_link.sv > $(@D)/build.log

test-link: $(LINK_DIR)/sim_rx/tb_rx_link $(LINK_DIR)/sim_tx/tb_tx_link
	@set -o pipefail; for bench in rx tx; do \
		echo "test-link: running tb_$${bench}_link"; \
		timeout 120 $(LINK_DIR)/sim_$$bench/tb_$${bench}_link | tee $(LINK_DIR)/sim_$$bench/run.log \
			|| { echo "test-link: tb_$${bench}_link did not finish"; exit 1; }; \
		grep -q "^PASS tb_$${bench}_link" $(LINK_DIR)/sim_$$bench/run.log \
			|| { echo "test-link: tb_$${bench}_link failed"; exit 1; }; \
	done
	@echo "test-link: both benches pass"

# The dispatcher alone, against a per-lane reference, with the lanes and the error answer stalling
# at random. It sits here because it shares the link benches' way of building.
DISPATCH_DIR := $(BUILD)/dispatch

$(DISPATCH_DIR)/dispatch_tb: rtl/pkg/policer_pkg.sv rtl/core/dispatch.sv tb/bench/dispatch_tb.sv
	@mkdir -p $(@D)
	@echo "test-dispatch: building dispatch_tb"
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --assert --top-module dispatch_tb \
		-Mdir $(@D) -o dispatch_tb $^ > $(@D)/build.log

.PHONY: test-dispatch
TEST_TARGETS += test-dispatch

test-dispatch: $(DISPATCH_DIR)/dispatch_tb
	@set -o pipefail; for run in "+seed=1 +stall=10" "+seed=2 +stall=60" "+seed=3 +stall=0"; do \
		echo "test-dispatch: running $$run"; \
		timeout 300 $< $$run | tee $(DISPATCH_DIR)/run.log || { echo "test-dispatch: did not finish"; exit 1; }; \
		grep -q "^PASS dispatch_tb" $(DISPATCH_DIR)/run.log || { echo "test-dispatch: failed"; exit 1; }; \
		! grep -q "%Error" $(DISPATCH_DIR)/run.log || { echo "test-dispatch: assertion failed"; exit 1; }; \
	done
	@echo "test-dispatch: three runs pass"

# the outputs of dispatch, the merge, the lane result FIFO and the SDRAM channel core that reach
# another unit must come straight from flip-flops
.PHONY: check-registered
TEST_TARGETS += check-registered

check-registered:
	python3 tb/bench/registered_ports.py . $(BUILD)/registered

# each link alone, out of context, with stand-ins for the I/O cells
$(LINK_DIR)/ooc/%.json: $(LINK_RTL) tb/link/ooc_phy.sv
	@mkdir -p $(@D)
	@echo "time-link: synthesizing $*"
	yosys -q -l $(@D)/$*.synth.log -p "read_slang $(LINK_RTL) tb/link/ooc_phy.sv --top $*; \
		synth_ecp5 -nowidelut -top $*; tee -o $(@D)/$*.stat.txt stat; write_json $@" > /dev/null \
		|| { grep -i "error" $(@D)/$*.synth.log; exit 1; }

$(LINK_DIR)/ooc/rx_link.clocks.py:
	@mkdir -p $(@D)
	printf 'ctx.addClock("rx_clk_p", $(LINK_FAST_MHZ))\nctx.addClock("tx_clk", $(LINK_FAST_MHZ))\nctx.addClock("core_clk", $(LINK_CORE_MHZ))\n' > $@

$(LINK_DIR)/ooc/tx_link.clocks.py:
	@mkdir -p $(@D)
	printf 'ctx.addClock("tx_eclk", $(LINK_FAST_MHZ))\nctx.addClock("core_clk", $(LINK_CORE_MHZ))\n' > $@

$(LINK_DIR)/ooc/%.seed$(LINK_SEED).log: $(LINK_DIR)/ooc/%.json $(LINK_DIR)/ooc/%.clocks.py
	@echo "time-link: placing $* out of context, seed $(LINK_SEED)"
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --seed $(LINK_SEED) \
		--json $< --pre-pack $(LINK_DIR)/ooc/$*.clocks.py \
		--report $(LINK_DIR)/ooc/$*.seed$(LINK_SEED).json --log $@.tmp > /dev/null 2>&1 \
		|| { grep -h "Max frequency\|ERROR" $@.tmp; exit 1; }
	mv $@.tmp $@

time-link:
	$(MAKE) -j2 -k $(LINK_DIR)/ooc/rx_link.seed$(LINK_SEED).log $(LINK_DIR)/ooc/tx_link.seed$(LINK_SEED).log
	@for unit in rx_link tx_link; do \
		echo "time-link: $$unit seed $(LINK_SEED)"; \
		grep "Max frequency" $(LINK_DIR)/ooc/$$unit.seed$(LINK_SEED).log | tail -n 3; \
	done
	@echo "time-link: both links meet $(LINK_FAST_MHZ) and $(LINK_CORE_MHZ) MHz on seed $(LINK_SEED)"

# both links on the pins of the pin plan, with the real clock generator
LINK_IO_SRCS := $(LINK_RTL) $(LINK_PHY) rtl/top/clock_reset.sv tb/link/link_io_top.sv

$(LINK_DIR)/io/link_io_top.json: $(LINK_IO_SRCS)
	@mkdir -p $(@D)
	@echo "io-link: synthesizing link_io_top"
	yosys -q -l $(@D)/synth.log -p "read_slang -v $(LINK_CELLS_BB) $(LINK_IO_SRCS) --top link_io_top; \
		synth_ecp5 -nowidelut -top link_io_top; write_json $@" > /dev/null \
		|| { grep -i "error" $(@D)/synth.log; exit 1; }

LINK_LPF ?= constraints/policer.lpf

io-link: $(LINK_DIR)/io/link_io_top.json $(LINK_LPF)
	@echo "io-link: placing both links on $(LINK_LPF), seed $(LINK_SEED)"
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --seed $(LINK_SEED) --json $< \
		--lpf $(LINK_LPF) --report $(LINK_DIR)/io/report.json --log $(LINK_DIR)/io/pnr.log \
		> /dev/null 2>&1 || { grep -h "ERROR\|Max frequency" $(LINK_DIR)/io/pnr.log; exit 1; }
	@grep -h "Promoted\|placed PLL" $(LINK_DIR)/io/pnr.log
	@echo "io-link: $$(grep -c 'IOLOGIC component' $(LINK_DIR)/io/pnr.log) I/O logic cells placed"
	@grep -h "Max frequency" $(LINK_DIR)/io/pnr.log | tail -n 4
	@echo "io-link: nextpnr accepted the I/O cells on the planned pins"

# every smoke bench must fail on each fault planted in a copy of the sources
mutants-link:
	python3 tb/link/plant_faults.py $(LINK_DIR)/faults
