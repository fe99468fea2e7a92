# The registered arrays of residual_satd and filter_history are packed
# vectors, so that no reading of the RTL infers a memory from them (the
# plan, RTL freeze). same-function proves each module equal to
# its text at SAME_FUNCTION_BASE, the last commit with the unpacked arrays;
# it reads that text from git, so it needs the history, and CI leaves it out.
SAME_FUNCTION_BASE ?= 7b6c4a7
SAME_FUNCTION_MODULES := residual_satd filter_history
SAME_FUNCTION := $(BUILD)/same_function
SAME_FUNCTION_RUN = python3 flow/checks/same_function.py --support rtl/clock_gate.sv --param FILTER_COLUMNS=8

.PHONY: same-function $(addprefix same-function-,$(SAME_FUNCTION_MODULES)) negative-same_function

same-function: $(addprefix same-function-,$(SAME_FUNCTION_MODULES))

$(addprefix same-function-,$(SAME_FUNCTION_MODULES)): same-function-%:
	@mkdir -p $(SAME_FUNCTION)/$*
	git show $(SAME_FUNCTION_BASE):rtl/$*.sv > $(SAME_FUNCTION)/$*/base.sv
	$(SAME_FUNCTION_RUN) --key same_function-$* --module $* --old $(SAME_FUNCTION)/$*/base.sv --new rtl/$*.sv \
	    --work $(SAME_FUNCTION)/$*

# The history's first stage loading on the wrong valid must be found
negative-same_function:
	@rm -rf $(NEGATIVE)/same_function && mkdir -p $(NEGATIVE)/same_function
	sed 's/stage\[0\] <= half_valid ? half_data : luma_data;/stage[0] <= luma_valid ? half_data : luma_data;/' \
	    rtl/filter_history.sv > $(NEGATIVE)/same_function/filter_history.sv
	! cmp -s rtl/filter_history.sv $(NEGATIVE)/same_function/filter_history.sv
	$(EXPECT) fail $(NEGATIVE)/$@.log "FAIL same_function-negative" "filter_history differs" -- \
	    $(SAME_FUNCTION_RUN) --key same_function-negative --module filter_history --old rtl/filter_history.sv \
	    --new $(NEGATIVE)/same_function/filter_history.sv --work $(NEGATIVE)/same_function/work

check-negative: negative-same_function
