# Spares and scan stitching after placement, with the project's own spare and shift checks

.PHONY: dft own-spares own-scan_chains negative-spares negative-scan_chains

dft: $(BUILD)/6_dft.odb

$(STAMPS)/dft.sha256: $(BUILD)/5_place.odb flow/dft.tcl $(FLOW_COMMON)

$(BUILD)/6_dft.odb: $(STAMPS)/dft.sha256
	$(call run,6_dft,$(OPENROAD) flow/dft.tcl)
	@test -s $@

# Own scripts, on the final database unless OWN_DB names another. The
# shift simulation takes the chain order that the stitching stage wrote.
OWN_DB ?= $(BUILD)/final.odb
CHAIN_LIST ?= $(REPORTS)/scan_chains.txt
OWN := $(BUILD)/own

own-spares: $(OWN_DB)
	env CHECK_DB=$(OWN_DB) $(OPENROAD) flow/checks/spares.tcl

own-scan_chains: $(OWN_DB)
	python3 flow/checks/scan_chains.py --db $(OWN_DB) --chains $(CHAIN_LIST) --work $(OWN)/scan_chains \
	    --threads $(THREADS)

# Damaged copies of the stitched database: one square's spares removed, and
# one chain cut and another with two links swapped
negative-spares: $(BUILD)/6_dft.odb
	$(call damage,tests/checks/damage_spares.tcl,spares,SOURCE_DB=$(BUILD)/6_dft.odb)
	$(EXPECT) fail $(NEGATIVE)/$@.log "FAIL spares:" "no spare in square 3,2" -- \
	    env CHECK_DB=$(NEGATIVE)/spares.odb $(OPENROAD) flow/checks/spares.tcl

negative-scan_chains: $(BUILD)/6_dft.odb
	$(call damage,tests/checks/damage_chains.tcl,scan_chains,SOURCE_DB=$(BUILD)/6_dft.odb CHAIN_LIST=$(CHAIN_LIST))
	$(EXPECT) fail $(NEGATIVE)/$@.log "FAIL scan_chains:" "chain 5 (" "no link into flop 100" "chain 9 (" -- \
	    python3 flow/checks/scan_chains.py --db $(NEGATIVE)/scan_chains.odb --chains $(CHAIN_LIST) \
	    --work $(NEGATIVE)/scan_chains --threads $(THREADS)
