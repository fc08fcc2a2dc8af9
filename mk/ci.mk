# Continuous integration

.PHONY: ci planted-faults planted-faults-rtl

# The RTL rows build a testbench each, about 20 minutes of CPU for five, so they run outside CI.
planted-faults:
	python3 scripts/run_planted_faults.py --table tests/cases/planted_faults.csv --work $(BUILD)/faults --rtl none

planted-faults-rtl:
	python3 scripts/run_planted_faults.py --table tests/cases/planted_faults.csv --work $(BUILD)/faults-rtl --rtl only

FULL_TARGETS += planted-faults-rtl

# Run every step even after a failure, so that one run reports them all. The targets listed in
# CI_EXPECTED_FAIL are the known issues of the README, and none is listed now.
CI_EXPECTED_FAIL :=

ci:
	@LINT_TARGETS="$(LINT_TARGETS)" TEST_TARGETS="$(TEST_TARGETS)" CI_EXPECTED_FAIL="$(CI_EXPECTED_FAIL)" \
		BUILD="$(BUILD)" scripts/run_ci.sh
