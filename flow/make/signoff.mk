# Sign-off of the routed level: the command in full, then the project's own scripts

OWN_CHECKS := spares scan_chains clock_tree reset_x reset_x-netlist slvt_share utilization
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_RESULTS := $(BUILD)/signoff_results.txt
# --record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_ARGS ?=

.PHONY: signoff signoff-a signoff-run signoff-own power-sources check-power-sources own

# Feed points under the assumed bumps, written from the final grid. The
# committed copy is the one the configuration includes, so it must match.
$(BUILD)/power_sources.toml: $(BUILD)/final.odb flow/power/sources.tcl
	$(call run,power_sources,env SOURCES_DB=$(BUILD)/final.odb SOURCES_OUT=$@ $(OPENROAD) flow/power/sources.tcl)

power-sources: $(BUILD)/power_sources.toml
check-power-sources: $(BUILD)/power_sources.toml
	diff signoff/power_sources.toml $(BUILD)/power_sources.toml

signoff-run: $(BUILD)/final.odb $(BUILD)/final.gds check-power-sources
	@mkdir -p $(LOGS)
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) 2>&1 | tee $(LOGS)/signoff.log

# Every own script runs, whatever the others give
own: $(addprefix own-,$(OWN_CHECKS))

signoff-own: $(BUILD)/final.odb
	@rm -f $(SIGNOFF_RESULTS).own
	@for check in $(OWN_CHECKS); do \
	    if $(MAKE) --no-print-directory own-$$check > $(LOGS)/own-$$check.log 2>&1; then \
	        echo "pass $$check" >> $(SIGNOFF_RESULTS).own; \
	    else \
	        echo "fail $$check" >> $(SIGNOFF_RESULTS).own; \
	    fi; \
	    grep -E '^(PASS|FAIL|NOTE) ' $(LOGS)/own-$$check.log || echo "$$check printed no verdict"; \
	done
	@if $(MAKE) --no-print-directory negative-clock_tree > $(LOGS)/negative-clock_tree.log 2>&1; then \
	    echo "pass negative-clock_tree" >> $(SIGNOFF_RESULTS).own; \
	else \
	    echo "fail negative-clock_tree" >> $(SIGNOFF_RESULTS).own; \
	fi

# Both levels: Revision A from synthesis to GDS, the command and the own
# scripts, then Revision B from A's final database. Each part records the
# time each step took, and make signoff fails unless both end SIGNOFF PASS
# with every own script passed.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-a || status=1; \
	$(MAKE) --no-print-directory signoff-b || status=1; \
	exit $$status

signoff-a:
	@mkdir -p $(LOGS)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory $(BUILD)/final.gds; \
	built=$$(date +%s); \
	$(MAKE) --no-print-directory signoff-run || true; \
	checked=$$(date +%s); \
	$(MAKE) --no-print-directory signoff-own || true; \
	finished=$$(date +%s); \
	{ echo "build to GDS, s: $$((built - start))"; \
	  echo "signoff run, s: $$((checked - built))"; \
	  echo "own scripts, s: $$((finished - checked))"; \
	  tail -n 1 $(LOGS)/signoff.log; \
	  cat $(SIGNOFF_RESULTS).own; } | tee $(SIGNOFF_RESULTS); \
	grep -q '^SIGNOFF PASS' $(LOGS)/signoff.log && ! grep -q '^fail ' $(SIGNOFF_RESULTS).own

# Revision B: the ECO on Revision A's final database, the command on
# amaryllis_b, then B's own scripts: the GDS comparison with A below V1, the
# scan shift simulation through every chain of B's final database, the
# four-state reset simulation of B's final netlist, and the frozen exception
# against the flops that the ECO renames (with its negative test)
SIGNOFF_B_OUT := $(ECO_B)/signoff
SIGNOFF_B_RESULTS := $(ECO_B)/signoff_results.txt
OWN_B := $(ECO_B)/own
OWN_B_CHECKS := gds_layers scan_chains-b reset_x-netlist-b frozen_except negative-frozen_except

.PHONY: signoff-b signoff-b-run own-b $(addprefix own-,$(OWN_B_CHECKS))

signoff-b-run: $(ECO_B)/final.odb $(ECO_B)/final.gds $(ECO_B)/synth.v
	@mkdir -p $(ECO_B_LOGS)
	signoff run signoff/amaryllis_b.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_B_OUT) $(SIGNOFF_ARGS) 2>&1 | \
	    tee $(ECO_B_LOGS)/signoff.log

# B's chains are A's chains in A's order, under the names that the ECO gives
# the spare flops it uses
$(ECO_B)/reports/scan_chains.txt: $(ECO_B)/final.odb $(CHAIN_LIST) flow/eco_b_chains.py
	python3 flow/eco_b_chains.py --chains $(CHAIN_LIST) --report $(ECO_B)/reports/eco_b.txt --out $@

own-scan_chains-b: $(ECO_B)/reports/scan_chains.txt
	python3 flow/checks/scan_chains.py --db $(ECO_B)/final.odb --chains $(ECO_B)/reports/scan_chains.txt \
	    --work $(OWN_B)/scan_chains --threads $(THREADS)

own-reset_x-netlist-b: $(ECO_B)/final.v
	python3 flow/checks/reset_x.py --work $(OWN_B)/reset_x_netlist --netlist $(ECO_B)/final.v

FROZEN_EXCEPT = python3 flow/checks/frozen_except.py --report $(ECO_B)/reports/eco_b.txt \
    --netlist-a $(BUILD)/final.v --netlist-b $(ECO_B)/final.v
own-frozen_except: $(ECO_B)/final.v $(BUILD)/final.v
	$(FROZEN_EXCEPT) --config signoff/amaryllis_b.toml

# The exception widened back to every spare flop must fail
own-negative-frozen_except: $(ECO_B)/final.v $(BUILD)/final.v
	@rm -rf $(OWN_B)/negative && mkdir -p $(OWN_B)/negative
	sed 's/^except = \[/except = ["spare_*_SDFHx1_*", /' signoff/amaryllis_b.toml > $(OWN_B)/negative/amaryllis_b.toml
	! cmp -s signoff/amaryllis_b.toml $(OWN_B)/negative/amaryllis_b.toml
	$(EXPECT) fail $(OWN_B)/negative/frozen_except.log "FAIL frozen_except:" \
	    "'spare_*_SDFHx1_*' matches" "instances that the ECO does not rename" -- \
	    $(FROZEN_EXCEPT) --config $(OWN_B)/negative/amaryllis_b.toml

own-b: $(addprefix own-,$(OWN_B_CHECKS))

# B passes only with SIGNOFF PASS and every own script passed
signoff-b:
	@mkdir -p $(ECO_B_LOGS)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory $(ECO_B)/final.gds $(ECO_B)/synth.v; \
	built=$$(date +%s); \
	$(MAKE) --no-print-directory signoff-b-run || true; \
	checked=$$(date +%s); \
	rm -f $(SIGNOFF_B_RESULTS).own; \
	for check in $(OWN_B_CHECKS); do \
	    if $(MAKE) --no-print-directory own-$$check > $(ECO_B_LOGS)/own-$$check.log 2>&1; then \
	        echo "pass $$check" >> $(SIGNOFF_B_RESULTS).own; \
	    else \
	        echo "fail $$check" >> $(SIGNOFF_B_RESULTS).own; \
	    fi; \
	    grep -E '^(PASS|FAIL|NOTE|expect)' $(ECO_B_LOGS)/own-$$check.log || echo "$$check printed no verdict"; \
	done; \
	finished=$$(date +%s); \
	{ echo "ECO to GDS, s: $$((built - start))"; \
	  echo "signoff run, s: $$((checked - built))"; \
	  echo "own scripts, s: $$((finished - checked))"; \
	  tail -n 1 $(ECO_B_LOGS)/signoff.log; \
	  cat $(SIGNOFF_B_RESULTS).own; } | tee $(SIGNOFF_B_RESULTS); \
	grep -q '^SIGNOFF PASS' $(ECO_B_LOGS)/signoff.log && ! grep -q '^fail ' $(SIGNOFF_B_RESULTS).own \
	    && [ "$$(grep -c '^pass ' $(SIGNOFF_B_RESULTS).own)" -eq $(words $(OWN_B_CHECKS)) ]
