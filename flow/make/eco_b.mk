# Revision B: the metal-only ECO on Revision A's final database, its GDS and the frozen-layer comparison

.PHONY: eco-b eco-b-timing eco-b-edit eco-b-edit-timing synth-b own-gds_layers negative-gds_layers negative-eco_b_points

ECO_B ?= build/amaryllis_b
ECO_B_START ?= $(BUILD)/final.odb
ECO_B_NETLIST ?= $(BUILD)/final.v
ECO_B_GDS_A ?= $(BUILD)/final.gds
ECO_B_LOGS := $(ECO_B)/logs
# Steps rerun when their inputs' content changes, not their dates, as for
# Revision A: each has a stamp of its inputs' checksums under $(ECO_B_STAMPS)
ECO_B_STAMPS := $(ECO_B)/stamps
$(ECO_B_STAMPS)/%.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); $(ECO_B_TOOL_VERSION); } > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; echo "$(ECO_B) $*: inputs changed"; fi

$(ECO_B_STAMPS)/%.sha256: ECO_B_TOOL_VERSION = openroad -version
$(ECO_B_STAMPS)/synth.sha256: ECO_B_TOOL_VERSION = yosys -V
$(ECO_B_STAMPS)/eco_points.sha256: $(ECO_B_NETLIST) flow/eco_b_points.py
$(ECO_B_STAMPS)/eco_b.sha256: $(ECO_B_START) $(ECO_B)/eco_points.tcl flow/eco_b.tcl flow/eco_b_route.tcl \
    flow/eco_b_route.py flow/eco_b_route_finish.tcl flow/eco_b_hold.py flow/eco_b_vias.tcl \
    flow/eco_b_access_pins.txt flow/eco_b_avoid_spares.txt $(FLOW_COMMON)
$(ECO_B_STAMPS)/corners.sha256: $(ECO_B)/routed.odb $(ECO_B)/route_nets.txt flow/eco_b_corners.tcl \
    flow/eco_b_vias.tcl $(FLOW_COMMON)
$(ECO_B_STAMPS)/gds.sha256: $(ECO_B)/final.def flow/gds.py
$(ECO_B_STAMPS)/extract.sha256: $(ECO_B)/final.odb flow/extract.tcl
# Machines that run two levels at once share one detailed route at a time
ROUTE_LOCK ?= build/route.lock

# $(call eco_b_run,NAME,COMMAND): one step with its log under $(ECO_B_LOGS)
define eco_b_run
	@mkdir -p $(ECO_B_LOGS) $(ECO_B)/reports
	@echo "$(1): started"
	@start=$$(date +%s); \
	if $(2) > $(ECO_B_LOGS)/$(1).log 2>&1; then \
	    echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	else \
	    tail -n 40 $(ECO_B_LOGS)/$(1).log; \
	    echo "$(1): failed after $$(( $$(date +%s) - start )) s, see $(ECO_B_LOGS)/$(1).log"; \
	    exit 1; \
	fi
endef

eco-b: $(ECO_B)/final.gds

# Taps of the ECO in Revision A's netlist, found by simulation
$(ECO_B)/eco_points.tcl: $(ECO_B_STAMPS)/eco_points.sha256
	$(call eco_b_run,eco_points,python3 flow/eco_b_points.py --netlist $(ECO_B_NETLIST) \
	    --liberty-dir $(PLATFORM_DIR)/lib/NLDM --out $@)
	@cat $(ECO_B_LOGS)/eco_points.log

# Each attempt is two sessions: the edits and global route with timing views
# (flow/eco_b.tcl), then the detailed route without them
# (flow/eco_b_route.py), with every net that the ECO does not touch held as
# fixed shapes. The route session waits for the machine's route lock. Should
# the route stop on DRT-1231, a pin left without an access point on a net
# that the ECO did not touch (as runs eco-b-4 to eco-b-6 did, when the
# router could move such nets), the pins are collected from the log, and the
# ECO starts again from Revision A's database in a new session with their
# nets' wires taken off as well, at most three times. So is a held net
# that the router's last markers name (it cannot move a held net), by a pin
# of it that the route session prints; since the held shapes are
# obstructions (run eco-b-9), markers name them by no net, and an attempt
# with violations against them fails. Pins listed in
# flow/eco_b_access_pins.txt are taken off at the first attempt.
ECO_B_ACCESS_PINS = $(ECO_B)/access_pins.txt
# Spares under a marker between rerouted nets alone, left out at the next
# attempt (flow/eco_b_route.py)
ECO_B_AVOID_SPARES = $(ECO_B)/avoid_spares.txt
# Both sessions of an attempt run at the detailed route's thread count, so
# that make signoff THREADS=8 ROUTE_THREADS=12 repeats a make THREADS=12 eco-b
ECO_B_THREADS ?= $(ROUTE_THREADS)
ECO_B_ROUTE = env THREADS=$(ECO_B_THREADS) openroad -python -exit -no_init flow/eco_b_route.py
ECO_B_ATTEMPTS = 3
$(ECO_B)/routed.odb: $(ECO_B_STAMPS)/eco_b.sha256
	@mkdir -p $(ECO_B_LOGS) $(ECO_B)/reports
	@rm -f $(ECO_B_ACCESS_PINS) $(ECO_B_AVOID_SPARES) $@; { grep -v '^#' flow/eco_b_access_pins.txt || true; } > $(ECO_B_ACCESS_PINS); \
	{ grep -v '^#' flow/eco_b_avoid_spares.txt || true; } > $(ECO_B_AVOID_SPARES); \
	for attempt in $$(seq 1 $(ECO_B_ATTEMPTS)); do \
	    log=$(ECO_B_LOGS)/eco_b_$$attempt.log; \
	    echo "eco_b: attempt $$attempt started"; \
	    start=$$(date +%s); \
	    if env ECO_START_DB=$(ECO_B_START) ECO_BUILD_DIR=$(ECO_B) ECO_ACCESS_PINS=$(ECO_B_ACCESS_PINS) ECO_AVOID_SPARES=$(ECO_B_AVOID_SPARES) \
	        flock $(ROUTE_LOCK) sh -c 'openroad -exit -no_init -threads $(ECO_B_THREADS) flow/eco_b.tcl && $(ECO_B_ROUTE)' \
	        > $$log 2>&1; then \
	        cp $$log $(ECO_B_LOGS)/eco_b.log; \
	        echo "eco_b: done in $$(( $$(date +%s) - start )) s at attempt $$attempt"; \
	        exit 0; \
	    fi; \
	    pins=$$(sed -n -e 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' \
	        -e 's/^eco_b_route: violation at held net .*, pin \(.*\)$$/\1/p' $$log); \
	    spares=$$(sed -n 's/^eco_b_route: violation at spare \(.*\)$$/\1/p' $$log); \
	    if [ -z "$$pins$$spares" ]; then \
	        tail -n 40 $$log; \
	        echo "eco_b: failed after $$(( $$(date +%s) - start )) s, see $$log"; \
	        exit 1; \
	    fi; \
	    echo "eco_b: nets to route again at the next attempt, by pin: $$pins; spares left out: $$spares"; \
	    if [ -n "$$pins" ]; then printf '%s\n' $$pins >> $(ECO_B_ACCESS_PINS); fi; \
	    if [ -n "$$spares" ]; then printf '%s\n' $$spares >> $(ECO_B_AVOID_SPARES); fi; \
	done; \
	echo "eco_b: still failing after $(ECO_B_ATTEMPTS) attempts, see $(ECO_B_LOGS)"; \
	exit 1
	@test -s $@
	@cat $(ECO_B)/reports/eco_b.txt | sed -n '1,/^nets:/p'

# The edits alone, without routing, for timing on the placement estimate and
# equivalence before the route. A start from before the clock tree is timed
# with ideal clocks (ECO_B_IDEAL_CLOCKS=1).
ECO_B_IDEAL_CLOCKS ?= 0
eco-b-edit: $(ECO_B)/edited.odb
$(ECO_B)/edited.odb: $(ECO_B_STAMPS)/eco_b.sha256
	$(call eco_b_run,eco_b_edit,env ECO_START_DB=$(ECO_B_START) ECO_BUILD_DIR=$(ECO_B) ECO_ROUTE=0 \
	    $(OPENROAD) flow/eco_b.tcl)
	@test -s $@
	@sed -n '1,/^nets to route again:/p' $(ECO_B)/reports/eco_b_edited.txt

eco-b-edit-timing: $(foreach corner,ss ff,$(ECO_B)/reports/edited_timing_$(corner).txt)
$(ECO_B)/reports/edited_timing_%.txt: $(ECO_B)/edited.odb flow/eco_b_timing.tcl flow/corner.tcl $(CONSTRAINTS)
	$(call eco_b_run,edited_timing_$*,env TIMING_DB=$(ECO_B)/edited.odb TIMING_CORNER=$* TIMING_REPORT=$@ \
	    TIMING_IDEAL_CLOCKS=$(ECO_B_IDEAL_CLOCKS) $(OPENROAD) flow/eco_b_timing.tcl)
	@sed -n '1,/^$$/p' $@

# Corner spacing on M2 between the rerouted nets and their neighbours,
# which the route does not keep to held shapes, repaired by lengthening the
# rerouted nets' M2 (flow/eco_b_corners.tcl)
$(ECO_B)/final.odb: $(ECO_B_STAMPS)/corners.sha256
	$(call eco_b_run,corners,env ECO_BUILD_DIR=$(ECO_B) $(OPENROAD) flow/eco_b_corners.tcl)
	@test -s $@
	@sed -n -e '/^M2 corner places/p' -e '/^lengthened/p' -e '/^no clear/p' $(ECO_B)/reports/corners.txt

$(ECO_B)/final.def $(ECO_B)/final.v: $(ECO_B)/final.odb
	@test -s $@

$(ECO_B)/final.gds: $(ECO_B_STAMPS)/gds.sha256
	$(call eco_b_run,gds,$(GDS_PYTHON) flow/gds.py --def $(ECO_B)/final.def --top amaryllis \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) \
	    $(addprefix --black-box ,$(MACRO_MASTERS)) --out $@)
	@test -s $@

# Timing of the ECO's paths at SS and FF, each corner in a session of its own
$(ECO_B)/final.spef: $(ECO_B_STAMPS)/extract.sha256
	$(call eco_b_run,extract,env EXTRACT_DB=$(ECO_B)/final.odb EXTRACT_SPEF=$@ $(OPENROAD) flow/extract.tcl)
	@test -s $@

eco-b-timing: $(foreach corner,ss ff,$(ECO_B)/reports/timing_$(corner).txt)
$(ECO_B)/reports/timing_%.txt: $(ECO_B)/final.odb $(ECO_B)/final.spef flow/eco_b_timing.tcl flow/corner.tcl $(CONSTRAINTS)
	$(call eco_b_run,timing_$*,env TIMING_DB=$(ECO_B)/final.odb TIMING_SPEF=$(ECO_B)/final.spef TIMING_CORNER=$* \
	    TIMING_REPORT=$@ $(OPENROAD) flow/eco_b_timing.tcl)
	@test -s $@

# Frozen layers of the two revisions' GDS
own-gds_layers: $(ECO_B)/final.gds $(ECO_B_GDS_A)
	$(GDS_PYTHON) flow/checks/gds_layers.py --before $(ECO_B_GDS_A) --after $(ECO_B)/final.gds --top amaryllis \
	    --threads $(THREADS)

# A copy of Revision A's GDS with one shape added on M1 must fail
negative-gds_layers: $(ECO_B_GDS_A)
	@mkdir -p $(NEGATIVE)
	$(GDS_PYTHON) tests/checks/damage_gds.py --gds $(ECO_B_GDS_A) --top amaryllis --layer 19/0 \
	    --out $(NEGATIVE)/gds_layers.gds
	$(EXPECT) fail $(NEGATIVE)/$@.log "FAIL gds_layers:" "M1 (19/0)" -- \
	    $(GDS_PYTHON) flow/checks/gds_layers.py --before $(ECO_B_GDS_A) --after $(NEGATIVE)/gds_layers.gds \
	    --top amaryllis --threads $(THREADS)

# B's RTL synthesized by the frozen synthesis script, for the equivalence
# check. The script reads design.json from its working folder, so it runs in
# a scratch folder where design.json is design_b.json and the project's
# folders are links. The folder goes afterwards, since its link to build/
# would loop inside the build folder.
BUILD_B ?= build/amaryllis_b
SYNTH_B_ROOT := $(ECO_B)/synth_root
RTL_B_FILES = $(addprefix $(BUILD_B)/rtl/,$(notdir $(RTL)))
$(RTL_B_FILES): $(BUILD_B)/rtl/patched.stamp
	@test -s $@
$(ECO_B_STAMPS)/synth.sha256: $(RTL_B_FILES) design_b.json flow/synth.tcl $(wildcard flow/synth/*)
$(ECO_B)/synth.v: $(ECO_B_STAMPS)/synth.sha256
	@rm -rf $(SYNTH_B_ROOT) && mkdir -p $(SYNTH_B_ROOT)
	cp design_b.json $(SYNTH_B_ROOT)/design.json
	ln -s $(abspath flow) $(SYNTH_B_ROOT)/flow
	ln -s $(abspath build) $(SYNTH_B_ROOT)/build
	$(call eco_b_run,synth,bash -c 'cd $(SYNTH_B_ROOT) && env TMPDIR=/tmp THREADS=$(THREADS) SYNTH_BUILD_DIR=$(ECO_B) \
	    yosys -c flow/synth.tcl')
	@rm -rf $(SYNTH_B_ROOT)
	@test -s $@

synth-b: $(ECO_B)/synth.v

# A netlist whose centre_x[0] and centre_x[1] registers drive each other's
# nets, so that no net computes the x clamp any more
negative-eco_b_points: $(ECO_B_NETLIST)
	@rm -rf $(NEGATIVE)/eco_b_points && mkdir -p $(NEGATIVE)/eco_b_points
	sed -e 's/\.QN(\\u_search_control\.centre_x\[0\]_reg_QN )/.QN(\\u_search_control.centre_x[9]_reg_QN )/' \
	    -e 's/\.QN(\\u_search_control\.centre_x\[1\]_reg_QN )/.QN(\\u_search_control.centre_x[0]_reg_QN )/' \
	    -e 's/\.QN(\\u_search_control\.centre_x\[9\]_reg_QN )/.QN(\\u_search_control.centre_x[1]_reg_QN )/' \
	    $(ECO_B_NETLIST) > $(NEGATIVE)/eco_b_points/final.v
	! cmp -s $(ECO_B_NETLIST) $(NEGATIVE)/eco_b_points/final.v
	$(EXPECT) fail $(NEGATIVE)/$@.log "no net matches x clamp" -- \
	    python3 flow/eco_b_points.py --netlist $(NEGATIVE)/eco_b_points/final.v --liberty-dir $(PLATFORM_DIR)/lib/NLDM \
	    --out $(NEGATIVE)/eco_b_points/eco_points.tcl

check-negative: negative-gds_layers negative-eco_b_points
