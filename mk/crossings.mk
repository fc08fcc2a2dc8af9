# Clock crossings

CROSSING_LIST  := tests/cases/crossings.csv
CROSSING_DIR   := $(BUILD)/crossings

.PHONY: check-crossings crossing-delays test-crossing-bounds

# the synthesized netlist against the list, then faults planted in copies of both
check-crossings: synth
	@mkdir -p $(CROSSING_DIR)
	python3 scripts/check_crossings.py $(TOP_DIR)/policer_top.json --list $(CROSSING_LIST) \
		--report $(CROSSING_DIR)/synth_crossings.txt
	python3 scripts/test_check_crossings.py $(TOP_DIR)/policer_top.json --list $(CROSSING_LIST)

# the Gray skew bound on made-up loads, which needs no routed netlist
TEST_TARGETS += test-crossing-bounds

test-crossing-bounds:
	python3 scripts/test_crossing_delays.py --bounds-only --list $(CROSSING_LIST)

# routed delays of the crossings, for a release and outside CI
# nextpnr reads the routed netlist back with its global clock routes removed, routes those
# again, finds every other net routed and writes its timing report with the delay of each load.
# A reload that routes any other arc would time another routing, so it fails.
ROUTED ?= $(TOP_DIR)/routed_$(SEED).json

FULL_TARGETS += crossing-delays

# the whole-image runs come first when the netlist is this build's own
crossing-delays: $(if $(filter $(TOP_DIR)/routed_$(SEED).json,$(ROUTED)),pnr-seeds)
	@mkdir -p $(CROSSING_DIR)
	python3 scripts/crossing_delays.py unroute-globals $(ROUTED) $(CROSSING_DIR)/reload.json
	$(NEXTPNR_ECP5) --lpf $(TOP_LPF) --json $(CROSSING_DIR)/reload.json --no-pack --no-place --router router1 \
		--report $(CROSSING_DIR)/report.json --detailed-timing-report --log $(CROSSING_DIR)/reload.log --quiet
	grep -q "Routing 0 arcs" $(CROSSING_DIR)/reload.log
	python3 scripts/crossing_delays.py check $(ROUTED) $(CROSSING_DIR)/report.json --log $(CROSSING_DIR)/reload.log \
		--list $(CROSSING_LIST) --table $(CROSSING_DIR)/delays.txt
	python3 scripts/test_crossing_delays.py $(ROUTED) $(CROSSING_DIR)/report.json --list $(CROSSING_LIST)
	rm -f $(CROSSING_DIR)/reload.json
