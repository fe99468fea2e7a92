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
FLOW_COMMON := flow/config.tcl $(filter-out flow/synth/%,$(wildcard flow/*/*.tcl)) $(CONSTRAINTS)

.PHONY: all synth floorplan scan pdn gpl place check early bench ci clean FORCE

all: place check

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/1_floorplan.odb
scan: $(BUILD)/2_scan.odb
pdn: $(BUILD)/3_pdn.odb
gpl: $(BUILD)/4_gpl.odb
place: $(BUILD)/5_place.odb
check: $(BUILD)/check_floorplan.ok

# Content stamps
# A stamp lists the hashes of a stage's inputs and the tool's version. It is
# rewritten only when that list changes, and each stage depends on its stamp
# alone, so a fresh checkout over an old build folder reruns nothing unless
# some content differs.
$(STAMPS)/%.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); $(TOOL_VERSION); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: inputs changed"; fi

$(STAMPS)/synth.sha256: TOOL_VERSION = yosys -V
$(STAMPS)/synth.sha256: design.json $(RTL) flow/synth.tcl $(wildcard flow/synth/*)

$(STAMPS)/%.sha256: TOOL_VERSION = openroad -version
$(STAMPS)/floorplan.sha256: $(BUILD)/synth.v flow/floorplan.tcl $(FLOW_COMMON)
$(STAMPS)/scan.sha256: $(BUILD)/1_floorplan.odb flow/scan_swap.tcl $(FLOW_COMMON)
$(STAMPS)/pdn.sha256: $(BUILD)/2_scan.odb flow/pdn.tcl $(FLOW_COMMON)
$(STAMPS)/gpl.sha256: $(BUILD)/3_pdn.odb flow/global_place.tcl $(FLOW_COMMON)
$(STAMPS)/place.sha256: $(BUILD)/4_gpl.odb flow/detail_place.tcl $(FLOW_COMMON)
$(STAMPS)/check.sha256: $(BUILD)/5_place.odb flow/check_floorplan.tcl $(FLOW_COMMON)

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

$(BUILD)/check_floorplan.ok: $(STAMPS)/check.sha256
	$(call run,check_floorplan,$(OPENROAD) flow/check_floorplan.tcl)
	@touch $@

# Sign-off runs, which judge and build nothing
early: $(BUILD)/5_place.odb
	signoff run $(CONFIG) -j $(THREADS) --early $(BUILD)/5_place.odb --out build/signoff_early

bench:
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench,mutants --out build/signoff_bench

clean:
	rm -rf $(BUILD) build/signoff_early build/signoff_bench build/ci
