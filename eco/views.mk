# ----------------------------------------------------------------------------
# views.mk : the hand-off views recipe on the ECO's build folder
# ----------------------------------------------------------------------------

FLOW_DESIGN := alcester_ldpc
FINAL_STAMP := $(FLOW_BUILD)/6_final.$(FINAL_HASH).stamp

include flow/views.mk

.PHONY: flow-force
flow-force:

# ================================================================ slew axes
# The tool's models are scalar in the clk and input slews, and the entry
# cell at the clk pin slows by about 6 ps at SS under a BUFx4's slew. Each
# model gets clock-to-output, check and insertion tables over clk slew,
# with the checks over input slew too, from the block's own timing at each
# slew. The tool's models are kept in lib/ and converted from there, so
# that a change of the slew step alone starts again from them.
SLEW_INPUTS := eco/views_slew.tcl eco/views_slew.py
SLEW_HASH   := $(shell (echo $(VIEWS_HASH); cat $(SLEW_INPUTS)) | sha256sum | cut -c1-16)
SLEW_STAMP  := $(FLOW_BUILD)/7_views_slew.$(SLEW_HASH).stamp

.PHONY: views-slew

views-slew: $(SLEW_STAMP)

$(SLEW_STAMP): $(VIEWS_STAMP)
	pids=""; \
	for corner in $(VIEWS_CORNERS); do \
	    for mode in $(VIEWS_MODES); do \
	        model=alcester_ldpc_$${mode}_$${corner}; \
	        for name in $$model $${model}_early; do \
	            test -f $(VIEWS_DIR)/lib/$$name.tool.lib || cp $(VIEWS_DIR)/$$name.lib $(VIEWS_DIR)/lib/$$name.tool.lib || exit 1; \
	        done; \
	        log=$(FLOW_LOGS)/7_views_$${mode}_$${corner}_slew.log; \
	        MODE=$$mode CORNER=$$corner $(VIEWS_RUN) eco/views_slew.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	        $(VIEWS_PYTHON) eco/views_slew.py $(VIEWS_DIR)/lib/$$model.tool.lib $(VIEWS_DIR)/lib/$${model}_early.tool.lib \
	            $(VIEWS_DIR)/lib/$${mode}_$${corner}_slew.txt $(VIEWS_DIR)/$$model.lib $(VIEWS_DIR)/$${model}_early.lib \
	            >> $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    done & \
	    pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; test $$status -eq 0
	rm -f $(FLOW_BUILD)/7_views_slew.*.stamp
	touch $@
