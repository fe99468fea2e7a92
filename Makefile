# Amaryllis-FME build: synthesis, physical stages and checks

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD ?= build/amaryllis
export FLOW_BUILD_DIR := $(BUILD)
export SYNTH_BUILD_DIR := $(BUILD)
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
STAMPS := $(BUILD)/stamps
THREADS ?= 4
CONFIG := signoff/amaryllis.toml

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINTS := $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl
FLOW_COMMON := flow/config.tcl $(wildcard flow/place/*.tcl) $(CONSTRAINTS)
SIGNOFF_JOBS ?= $(THREADS)

.PHONY: all synth floorplan scan pdn gpl place check check-negative early model cases function bench ci ci-steps clean FORCE

all: place check

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/1_floorplan.odb
scan: $(BUILD)/2_scan.odb
pdn: $(BUILD)/3_pdn.odb
gpl: $(BUILD)/4_gpl.odb
place: $(BUILD)/5_place.odb

# Content stamps
# A stamp lists the hashes of a stage's inputs and the tool's version. It is
# rewritten only when that list changes, and each stage depends on its stamp
# alone, so a fresh checkout over an old build folder reruns nothing unless
# some content differs. The scratch copy carries the shell's PID because CI
# runs several makes on one build folder at once.
$(STAMPS)/%.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); $(TOOL_VERSION); } > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; echo "$*: inputs changed"; fi

$(STAMPS)/synth.sha256: TOOL_VERSION = yosys -V
$(STAMPS)/synth.sha256: design.json $(RTL) flow/synth.tcl $(wildcard flow/synth/*)

$(STAMPS)/%.sha256: TOOL_VERSION = openroad -version
$(STAMPS)/floorplan.sha256: $(BUILD)/synth.v flow/floorplan.tcl $(FLOW_COMMON)
$(STAMPS)/scan.sha256: $(BUILD)/1_floorplan.odb flow/scan_swap.tcl $(FLOW_COMMON)
$(STAMPS)/pdn.sha256: $(BUILD)/2_scan.odb flow/pdn.tcl $(FLOW_COMMON)
$(STAMPS)/gpl.sha256: $(BUILD)/3_pdn.odb flow/global_place.tcl $(FLOW_COMMON)
$(STAMPS)/place.sha256: $(BUILD)/4_gpl.odb flow/detail_place.tcl $(FLOW_COMMON)

# $(call run,NAME,COMMAND): run one stage with its log under $(LOGS)
define run
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "$(1): started"
	@start=$$(date +%s); \
	if $(2) > $(LOGS)/$(1).log 2>&1; then \
	    echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	else \
	    tail -n 40 $(LOGS)/$(1).log; \
	    echo "$(1): failed after $$(( $$(date +%s) - start )) s, see $(LOGS)/$(1).log"; \
	    exit 1; \
	fi
endef

OPENROAD = openroad -exit -no_init -threads $(THREADS)

# Stages
# ABC writes its scratch files under TMPDIR, which must be a local folder
$(BUILD)/synth.v: $(STAMPS)/synth.sha256
	$(call run,synth,env TMPDIR=/tmp THREADS=$(THREADS) yosys -c flow/synth.tcl)
	@test -s $@

$(BUILD)/1_floorplan.odb: $(STAMPS)/floorplan.sha256
	$(call run,1_floorplan,$(OPENROAD) flow/floorplan.tcl)
	@test -s $@

$(BUILD)/2_scan.odb: $(STAMPS)/scan.sha256
	$(call run,2_scan,$(OPENROAD) flow/scan_swap.tcl)
	@test -s $@

$(BUILD)/3_pdn.odb: $(STAMPS)/pdn.sha256
	$(call run,3_pdn,$(OPENROAD) flow/pdn.tcl)
	@test -s $@

$(BUILD)/4_gpl.odb: $(STAMPS)/gpl.sha256
	$(call run,4_gpl,$(OPENROAD) flow/global_place.tcl)
	@test -s $@

$(BUILD)/5_place.odb: $(STAMPS)/place.sha256
	$(call run,5_place,$(OPENROAD) flow/detail_place.tcl)
	@test -s $@

# Checks of the placed design
CHECKS := constraints-func constraints-shift constraints-flow macros supplies floorplan
CHECK_INPUTS := $(BUILD)/5_place.odb flow/checks/common.tcl flow/config.tcl
$(foreach view,func shift flow,$(STAMPS)/check-constraints-$(view).sha256): $(CHECK_INPUTS) \
    flow/checks/constraints.tcl $(CONSTRAINTS)
$(STAMPS)/check-macros.sha256: $(CHECK_INPUTS) flow/checks/macros.tcl
$(STAMPS)/check-supplies.sha256: $(CHECK_INPUTS) flow/checks/supplies.tcl
$(STAMPS)/check-floorplan.sha256: $(CHECK_INPUTS) $(BUILD)/2_scan.odb $(BUILD)/6_dft.odb flow/check_floorplan.tcl \
    flow/place/regions.tcl flow/place/scan_rules.tcl

check_constraints-func = env CHECK_SDC=constraints/func.sdc $(OPENROAD) flow/checks/constraints.tcl
check_constraints-shift = env CHECK_SDC=constraints/shift.sdc $(OPENROAD) flow/checks/constraints.tcl
check_constraints-flow = env CHECK_SDC=constraints/flow.sdc $(OPENROAD) flow/checks/constraints.tcl
check_macros = $(OPENROAD) flow/checks/macros.tcl
check_supplies = $(OPENROAD) flow/checks/supplies.tcl
# The floorplan check judges the chains too, so it reads the stitched database
check_floorplan = env CHECK_DB=$(BUILD)/6_dft.odb $(OPENROAD) flow/check_floorplan.tcl

check: $(addprefix check-,$(CHECKS))
$(addprefix check-,$(CHECKS)): check-%: $(BUILD)/checks/%.ok
$(BUILD)/checks/%.ok: $(STAMPS)/check-%.sha256
	$(call run,check-$*,$(check_$*))
	@mkdir -p $(@D)
	@touch $@

# Each check must fail on a bad input and say why. These run every time,
# on damaged copies of the placed database and on faulty constraints.
NEGATIVE := $(BUILD)/negative
EXPECT := tests/checks/expect
NEGATIVES := cases constraints-names constraints-endpoints constraints-unread macros supplies floorplan chains \
    chains-stitched spares scan_chains reset_x reset_x-scan_out reset_x-netlist slvt_share utilization utilization-spares bench-b rc_compare \
    power-feed power-drop power-list views rtl-b rtl-b-files assertions same_function
# $(call damage,SCRIPT,NAME,VARIABLES): a damaged copy of the placed database
define damage
	@mkdir -p $(NEGATIVE)
	env NEGATIVE_DB=$(NEGATIVE)/$(2).odb $(3) $(OPENROAD) $(1) > $(NEGATIVE)/$(2)_damage.log 2>&1 || \
	    { tail -n 20 $(NEGATIVE)/$(2)_damage.log; exit 1; }
endef

.PHONY: $(addprefix check-,$(CHECKS)) $(addprefix negative-,$(NEGATIVES))
check-negative: $(addprefix negative-,$(NEGATIVES))

# The wire comparison on a table with one record cut short
negative-rc_compare:
	@mkdir -p $(NEGATIVE)
	$(EXPECT) fail $(NEGATIVE)/$@.log "rc_compare: tests/cases/rc_damaged.tsv:5: unparsed net record" -- \
	    env RC_REFERENCE=tests/cases/rc_reference.tsv RC_ESTIMATES=tests/cases/rc_damaged.tsv tclsh flow/rc_compare.tcl

# A copy of the committed cases with one word more
negative-cases:
	@rm -rf $(NEGATIVE)/cases && mkdir -p $(NEGATIVE) && cp -r tests/cases $(NEGATIVE)/cases
	echo 0 >> $(NEGATIVE)/cases/stream.hex
	$(EXPECT) fail $(NEGATIVE)/$@.log "Files $(BUILD)/cases/stream.hex and $(NEGATIVE)/cases/stream.hex differ" -- \
	    $(MAKE) --no-print-directory cases CASES=$(NEGATIVE)/cases

negative-constraints-names: $(BUILD)/5_place.odb
	$(EXPECT) fail $(NEGATIVE)/$@.log "FAIL names: 1 names match nothing" "port 'cmd_parity' not found" -- \
	    env CHECK_SDC=tests/checks/missing_port.sdc $(OPENROAD) flow/checks/constraints.tcl

negative-constraints-endpoints: $(BUILD)/5_place.odb
	$(EXPECT) fail $(NEGATIVE)/$@.log "FAIL endpoints:" "FAIL inputs:" "FAIL output ports missing set_output_delay" -- \
	    env CHECK_SDC=tests/checks/no_east_budgets.sdc $(OPENROAD) flow/checks/constraints.tcl

negative-constraints-unread: $(BUILD)/5_place.odb
	$(EXPECT) fail $(NEGATIVE)/$@.log "missing constraints tests/checks/absent.sdc" -- \
	    env CHECK_SDC=tests/checks/absent.sdc $(OPENROAD) flow/checks/constraints.tcl

negative-macros: $(BUILD)/5_place.odb
	$(call damage,tests/checks/damage_macros.tcl,macros)
	$(EXPECT) fail $(NEGATIVE)/$@.log \
	    'FAIL u_cost_table.g_bank[1].u_bank.u_macro inside' \
	    'FAIL g_window_bank[4].u_bank.u_macro apart: overlaps macros {g_window_bank[10].u_bank.u_macro}' \
	    'FAIL u_source_buffer.g_bank[0].u_bank.u_macro grid: origin on the manufacturing grid 1, 150 signal pins off' -- \
	    env CHECK_DB=$(NEGATIVE)/macros.odb $(OPENROAD) flow/checks/macros.tcl

negative-supplies: $(BUILD)/5_place.odb
	$(call damage,tests/checks/damage_supplies.tcl,supplies)
	$(EXPECT) fail $(NEGATIVE)/$@.log "FAIL macro pins" "FAIL tap pins" "FAIL VDD in one piece" -- \
	    env CHECK_DB=$(NEGATIVE)/supplies.odb $(OPENROAD) flow/checks/supplies.tcl

negative-floorplan: $(BUILD)/5_place.odb
	$(call damage,tests/checks/damage_floorplan.tcl,floorplan)
	$(EXPECT) fail $(NEGATIVE)/$@.log "FAIL settings" "FAIL utilization" "FAIL aspect" \
	    'FAIL keep-out g_window_bank[0].u_bank.u_macro' 'FAIL orientation g_window_bank[0].u_bank.u_macro' \
	    "FAIL pin sides" "cmd_valid on the north edge" "FAIL pin layers" "res_valid on M8" \
	    "FAIL routing settings" "FAIL power layers" "cmd_valid on M9" "FAIL region input" "NOT STITCHED" -- \
	    env CHECK_DB=$(NEGATIVE)/floorplan.odb CHECK_SETTINGS=tests/checks/bad_settings.tcl \
	    $(OPENROAD) flow/check_floorplan.tcl

negative-chains: $(BUILD)/5_place.odb
	$(call damage,tests/checks/stitch_chains.tcl,chains,STITCH=faulty)
	$(EXPECT) fail $(NEGATIVE)/$@.log "FAIL chain balance" "FAIL chain 2" "control_enable_reg not on core_clk" -- \
	    env CHECK_DB=$(NEGATIVE)/chains.odb $(OPENROAD) flow/check_floorplan.tcl

# The same test chains stitched evenly must pass, so that the faults above
# are the only reason for that failure
negative-chains-stitched: $(BUILD)/5_place.odb
	$(call damage,tests/checks/stitch_chains.tcl,chains_stitched)
	$(EXPECT) print $(NEGATIVE)/$@.log "PASS chain 0:" "PASS chain 15:" "PASS chain balance" "PASS chain coverage" -- \
	    env CHECK_DB=$(NEGATIVE)/chains_stitched.odb $(OPENROAD) flow/check_floorplan.tcl

# Sign-off runs, which judge and build nothing. An early run passes only
# with the verdict PARTIAL and no check failed or open.
early: $(BUILD)/5_place.odb
	@mkdir -p $(LOGS)
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --early $(BUILD)/5_place.odb --out $(BUILD)/signoff_early \
	    2>&1 | tee $(LOGS)/signoff_early.log
	@python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	    bad = [name for name, check in report["checks"].items() if check["status"] not in ("pass", "n/a")]; \
	    print("early verdict", report["verdict"], "with checks not passed:", bad or "none"); \
	    sys.exit(report["verdict"] != "PARTIAL" or bool(bad))' $(BUILD)/signoff_early/report.json

# Reference model tests, and the committed cases against a fresh generation
model:
	python3 -m pytest -q model/test_model.py

# tests/cases holds other inputs too, so only the generator's files are compared
CASES ?= tests/cases
cases:
	@rm -rf $(BUILD)/cases
	python3 model/make_cases.py --out $(BUILD)/cases
	@status=0; for path in $(BUILD)/cases/*.hex $(CASES)/*.hex; do \
	    diff -q $(BUILD)/cases/$$(basename $$path) $(CASES)/$$(basename $$path) || status=1; \
	done; exit $$status

# Mutants stay in although they may fail: the verdict must be PARTIAL or OPEN
function:
	@mkdir -p $(LOGS)
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_function \
	    2>&1 | tee $(LOGS)/signoff_function.log
	@tail -n 1 $(LOGS)/signoff_function.log | grep -q -E '^SIGNOFF (PARTIAL|OPEN) '

bench: function

# CI: the function run beside the flow (before it with CI_SERIAL=1), then
# the checks, the early run and the negative tests. Every step writes
# "pass NAME" or "fail NAME" to the results, and a step without a line did
# not run.
CI_BUILD := build/ci
CI_THREADS ?= 8
CI_JOBS ?= 4
CI_RESULTS := $(CI_BUILD)/results
CI_FLOW := synth floorplan scan pdn gpl place dft
CI_AFTER := $(addprefix check-,$(CHECKS)) early own-reset_x own-utilization assertions assertions-b \
    $(addprefix negative-,$(NEGATIVES))
CI_STEPS := model cases function $(CI_FLOW) $(CI_AFTER)

ci-steps:
	@echo $(CI_STEPS)

ci-step-%:
	@if $(MAKE) --no-print-directory BUILD=$(CI_BUILD) THREADS=$(CI_THREADS) $*; then \
	    echo "pass $*" >> $(CI_RESULTS); \
	else \
	    echo "fail $*" >> $(CI_RESULTS); \
	fi

ci:
	@mkdir -p $(CI_BUILD)
	@rm -f $(CI_RESULTS)
	@$(MAKE) --no-print-directory ci-step-model
	@$(MAKE) --no-print-directory ci-step-cases
	@if [ -n "$(CI_SERIAL)" ]; then \
	    $(MAKE) --no-print-directory ci-step-function > $(CI_BUILD)/function.out 2>&1; \
	fi; \
	if [ -z "$(CI_SERIAL)" ]; then \
	    $(MAKE) --no-print-directory ci-step-function > $(CI_BUILD)/function.out 2>&1 & \
	fi; \
	for step in $(CI_FLOW); do \
	    $(MAKE) --no-print-directory ci-step-$$step; \
	    grep -q -x "pass $$step" $(CI_RESULTS) || break; \
	done; \
	if grep -q -x "pass place" $(CI_RESULTS); then \
	    $(MAKE) --no-print-directory -k -j $(CI_JOBS) $(addprefix ci-step-,$(CI_AFTER)) || true; \
	fi; \
	wait; \
	cat $(CI_BUILD)/function.out; \
	echo "CI steps:"; \
	for step in $(CI_STEPS); do \
	    grep -x -E "(pass|fail) $$step" $(CI_RESULTS) || echo "not run $$step"; \
	done; \
	test "$$(grep -c '^pass ' $(CI_RESULTS))" -eq $(words $(CI_STEPS))

clean:
	rm -rf $(BUILD)

# Stages after placement, the project's own sign-off scripts and make signoff
include $(sort $(wildcard flow/make/*.mk))
