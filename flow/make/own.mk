# Own sign-off scripts: reset X check, SLVT share, starting utilization

OWN := $(BUILD)/own
OWN_DB ?= $(BUILD)/final.odb
OWN_NETLIST ?= $(BUILD)/synth.v
OWN_SCAN_DB ?= $(BUILD)/2_scan.odb
OWN_PLACE_DB ?= $(BUILD)/5_place.odb
OWN_SPARE_DB ?= $(BUILD)/6_dft.odb
# Damaged copies start from the placed database, which CI has
OWN_NEGATIVE_SOURCE ?= $(BUILD)/5_place.odb

.PHONY: own-reset_x own-reset_x-netlist own-slvt_share own-utilization \
    negative-reset_x negative-reset_x-scan_out negative-reset_x-netlist negative-slvt_share negative-utilization \
    negative-utilization-spares

# Reset X check on the RTL and on a netlist with the kit's cell models
own-reset_x:
	python3 flow/checks/reset_x.py --work $(OWN)/reset_x

own-reset_x-netlist: $(OWN_NETLIST)
	python3 flow/checks/reset_x.py --work $(OWN)/reset_x_netlist --netlist $(OWN_NETLIST)

# res_valid with its reset branches made to hold the old value
negative-reset_x:
	@rm -rf $(NEGATIVE)/reset_x && mkdir -p $(NEGATIVE)/reset_x
	sed 's/res_valid <= 1.b0;/res_valid <= res_valid;/' rtl/result_out.sv > $(NEGATIVE)/reset_x/result_out.sv
	! cmp -s rtl/result_out.sv $(NEGATIVE)/reset_x/result_out.sv
	$(EXPECT) fail $(NEGATIVE)/$@.log "FAIL reset_x: RTL with rtl/result_out.sv" "res_valid unknown in" -- \
	    python3 flow/checks/reset_x.py --work $(NEGATIVE)/reset_x/run \
	    --replace rtl/result_out.sv=$(NEGATIVE)/reset_x/result_out.sv

# The RTL with the top's tie of scan_out removed, which leaves the port
# undriven
negative-reset_x-scan_out:
	@rm -rf $(NEGATIVE)/reset_x_scan_out && mkdir -p $(NEGATIVE)/reset_x_scan_out
	sed '/^ *assign scan_out = 16.d0;$$/d' rtl/amaryllis.sv > $(NEGATIVE)/reset_x_scan_out/amaryllis.sv
	! cmp -s rtl/amaryllis.sv $(NEGATIVE)/reset_x_scan_out/amaryllis.sv
	$(EXPECT) fail $(NEGATIVE)/$@.log "FAIL reset_x: RTL with rtl/amaryllis.sv" "scan_out other than 0 in" -- \
	    python3 flow/checks/reset_x.py --work $(NEGATIVE)/reset_x_scan_out/run \
	    --replace rtl/amaryllis.sv=$(NEGATIVE)/reset_x_scan_out/amaryllis.sv

# The same flop in the netlist, with its clear tied off and its input
# taken from its own output
negative-reset_x-netlist: $(OWN_NETLIST)
	@rm -rf $(NEGATIVE)/reset_x_netlist && mkdir -p $(NEGATIVE)/reset_x_netlist
	sed -e '/ res_valid_reg (/,/);/{s/\.D([^)]*)/.D(res_valid)/;s/\.RESETN([^)]*)/.RESETN(1'"'"'b1)/}' \
	    $(OWN_NETLIST) > $(NEGATIVE)/reset_x_netlist/synth.v
	! cmp -s $(OWN_NETLIST) $(NEGATIVE)/reset_x_netlist/synth.v
	$(EXPECT) fail $(NEGATIVE)/$@.log "FAIL reset_x: netlist" "res_valid unknown in" -- \
	    python3 flow/checks/reset_x.py --work $(NEGATIVE)/reset_x_netlist/run \
	    --netlist $(NEGATIVE)/reset_x_netlist/synth.v

# SLVT share of the cells
own-slvt_share: $(OWN_DB)
	env CHECK_DB=$(OWN_DB) $(OPENROAD) flow/checks/slvt_share.tcl

negative-slvt_share: $(OWN_NEGATIVE_SOURCE)
	@mkdir -p $(NEGATIVE)
	env SOURCE_DB=$(OWN_NEGATIVE_SOURCE) NEGATIVE_DB=$(NEGATIVE)/slvt_share.odb \
	    $(OPENROAD) tests/checks/damage_slvt.tcl > $(NEGATIVE)/slvt_share_damage.log 2>&1 || \
	    { tail -n 20 $(NEGATIVE)/slvt_share_damage.log; exit 1; }
	$(EXPECT) fail $(NEGATIVE)/$@.log "FAIL slvt_share: SLVT" "limit 25%" -- \
	    env CHECK_DB=$(NEGATIVE)/slvt_share.odb $(OPENROAD) flow/checks/slvt_share.tcl

# Starting utilization, measured after the spare stage. The script reads
# the databases itself and fails when the spare stage's one is missing.
own-utilization:
	env CHECK_SCAN_DB=$(OWN_SCAN_DB) CHECK_PLACE_DB=$(OWN_PLACE_DB) CHECK_SPARE_DB=$(OWN_SPARE_DB) \
	    $(OPENROAD) flow/checks/utilization.tcl

# A stand-in spare stage on a core 10% lower must fail, and the same
# stand-in on the real core must pass
negative-utilization: $(OWN_NEGATIVE_SOURCE) $(OWN_SCAN_DB)
	@mkdir -p $(NEGATIVE)
	env SOURCE_DB=$(OWN_NEGATIVE_SOURCE) NEGATIVE_DB=$(NEGATIVE)/utilization.odb SHRINK_CORE=1 \
	    $(OPENROAD) tests/checks/damage_utilization.tcl > $(NEGATIVE)/utilization_damage.log 2>&1 || \
	    { tail -n 20 $(NEGATIVE)/utilization_damage.log; exit 1; }
	$(EXPECT) fail $(NEGATIVE)/$@.log "FAIL utilization:" "with spares, target 52%" -- \
	    env CHECK_SCAN_DB=$(OWN_SCAN_DB) CHECK_PLACE_DB=$(OWN_NEGATIVE_SOURCE) \
	    CHECK_SPARE_DB=$(NEGATIVE)/utilization.odb $(OPENROAD) flow/checks/utilization.tcl

negative-utilization-spares: $(OWN_NEGATIVE_SOURCE) $(OWN_SCAN_DB)
	@mkdir -p $(NEGATIVE)
	env SOURCE_DB=$(OWN_NEGATIVE_SOURCE) NEGATIVE_DB=$(NEGATIVE)/utilization_spares.odb \
	    $(OPENROAD) tests/checks/damage_utilization.tcl > $(NEGATIVE)/utilization_spares_damage.log 2>&1 || \
	    { tail -n 20 $(NEGATIVE)/utilization_spares_damage.log; exit 1; }
	$(EXPECT) print $(NEGATIVE)/$@.log "PASS utilization:" -- \
	    env CHECK_SCAN_DB=$(OWN_SCAN_DB) CHECK_PLACE_DB=$(OWN_NEGATIVE_SOURCE) \
	    CHECK_SPARE_DB=$(NEGATIVE)/utilization_spares.odb $(OPENROAD) flow/checks/utilization.tcl

check-negative: negative-reset_x negative-reset_x-scan_out negative-reset_x-netlist negative-slvt_share negative-utilization \
    negative-utilization-spares
