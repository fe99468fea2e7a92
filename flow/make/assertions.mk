# Assertion runs of the testbench
# The sign-off bench builds without Verilator's --assert, so the RTL's
# assertions are never evaluated there. These targets build the same bench
# with them on and run every bench run of the design file. A run fails on an
# assertion, an error, a time-out or a missing BENCH PASS.

BUILD_B ?= build/amaryllis_b
ASSERTIONS := $(BUILD)/assertions
ASSERTIONS_B := $(BUILD_B)/assertions
ASSERTIONS_JOBS ?= 4

.PHONY: assertions assertions-b negative-assertions

assertions:
	python3 tests/checks/assertions.py --design design.json --work $(ASSERTIONS)/bench --jobs $(ASSERTIONS_JOBS)

assertions-b: rtl-b
	python3 tests/checks/assertions.py --design $(DESIGN_B) --work $(ASSERTIONS_B)/bench --jobs $(ASSERTIONS_JOBS)

# The one-cycle compare assertion with the block tracker's comparison
# inverted, which must fire on the first winning candidate of every run
negative-assertions:
	@rm -rf $(ASSERTIONS)/negative && mkdir -p $(ASSERTIONS)/negative
	sed 's/{best_cost, best_tie} == \$$past/{best_cost, best_tie} != $$past/' rtl/cost_compare.sv \
	    > $(ASSERTIONS)/negative/cost_compare.sv
	! cmp -s rtl/cost_compare.sv $(ASSERTIONS)/negative/cost_compare.sv
	$(EXPECT) fail $(ASSERTIONS)/negative/$@.log "Assertion failed in amaryllis_tb.dut.u_cost_compare" \
	    "fail test=workload in" "FAIL assertions: design.json with rtl/cost_compare.sv=" -- \
	    python3 tests/checks/assertions.py --design design.json --work $(ASSERTIONS)/negative/run \
	    --jobs $(ASSERTIONS_JOBS) --replace rtl/cost_compare.sv=$(ASSERTIONS)/negative/cost_compare.sv
