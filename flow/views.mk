# ----------------------------------------------------------------------------
# views.mk : hand-off views of the final macro
# ----------------------------------------------------------------------------

VIEWS_DIR     := $(FLOW_BUILD)/views
VIEWS_MODES   := func shift capture
VIEWS_CORNERS := SS TT FF
VIEWS_RUN     := openroad -no_init -no_splash -threads 4 -exit
VIEWS_STA     := sta -no_init -no_splash -threads 4 -exit
VIEWS_PYTHON  ?= $(or $(PYTHON_EXE),python3)
VIEWS_INPUTS  := flow/setup.tcl flow/corners.tcl flow/views.tcl flow/views_timing.tcl flow/views_edges.py flow/views_ports.py \
                 flow/views_derate.py flow/views_clock_out.py \
                 flow/views_sdc.tcl flow/views_sdc_check.tcl flow/views_port_slack.tcl flow/views_sdc_compare.py \
                 constraints/func.sdc constraints/shift.sdc constraints/capture.sdc
VIEWS_HASH    := $(shell (echo $(FINAL_HASH); cat $(VIEWS_INPUTS)) | sha256sum | cut -c1-16)
VIEWS_STAMP   := $(FLOW_BUILD)/7_views.$(VIEWS_HASH).stamp

.PHONY: views views-summary views-check

views: $(VIEWS_STAMP)

# ================================================================ views
# The kit's extraction rules have one process corner, so every corner's
# SPEF is the one extraction that sign-off also reads at SS, TT and FF.
# Each Liberty model is written in a session with one corner loaded, since
# with several the fast model takes the slow clock-to-output. The timing
# step gives the clock insertion and the slack under the mode's SDC, and
# the model step writes the late and early models from derated libraries.
# The sdc step writes the mode's SDC with the reference register that
# at_mean_arrival chose at that corner, and plain sta must time every port
# under it as the flow session does under the mode's own SDC.
# The three corners run side by side, four threads each.
$(VIEWS_STAMP): $(FINAL_STAMP) $(if $(wildcard $(VIEWS_DIR)/summary.txt),,flow-force)
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)/spef $(VIEWS_DIR)/sdc $(VIEWS_DIR)/sdc_check $(FLOW_LOGS)
	ln -s ../6_final.gds $(VIEWS_DIR)/alcester_ldpc.gds
	ln -s ../../6_final_slow.spef $(VIEWS_DIR)/spef/alcester_ldpc_SS.spef
	ln -s ../../6_final_slow.spef $(VIEWS_DIR)/spef/alcester_ldpc_TT.spef
	ln -s ../../6_final_fast.spef $(VIEWS_DIR)/spef/alcester_ldpc_FF.spef
	$(VIEWS_RUN) flow/views.tcl > $(FLOW_LOGS)/7_views.log 2>&1 || { tail -20 $(FLOW_LOGS)/7_views.log; false; }
	$(VIEWS_PYTHON) flow/views_edges.py $(VIEWS_DIR)/alcester_ldpc.gds $(VIEWS_DIR)/summary_edges.txt \
	    > $(FLOW_LOGS)/7_views_edges.log 2>&1 || { tail -20 $(FLOW_LOGS)/7_views_edges.log; false; }
	pids=""; \
	for corner in $(VIEWS_CORNERS); do \
	    for mode in $(VIEWS_MODES); do \
	        for step in timing model; do \
	            log=$(FLOW_LOGS)/7_views_$${mode}_$${corner}_$${step}.log; \
	            STEP=$$step MODE=$$mode CORNER=$$corner VIEWS_PYTHON=$(VIEWS_PYTHON) $(VIEWS_RUN) flow/views_timing.tcl \
	                > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	        done; \
	        for model in alcester_ldpc_$${mode}_$${corner} alcester_ldpc_$${mode}_$${corner}_early; do \
	            test -s $(VIEWS_DIR)/$$model.lib || { echo "no model $$model.lib"; exit 1; }; \
	        done; \
	        spef=$(VIEWS_DIR)/spef/alcester_ldpc_$$corner.spef; \
	        log=$(FLOW_LOGS)/7_views_$${mode}_$${corner}_sdc.log; \
	        STAMP=6_final.$(FINAL_HASH) MODE=$$mode CORNER=$$corner SPEF=$$spef $(VIEWS_RUN) flow/views_sdc.tcl \
	            > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	        log=$(FLOW_LOGS)/7_views_$${mode}_$${corner}_sdc_check.log; \
	        VIEWS_DIR=$(VIEWS_DIR) MODE=$$mode CORNER=$$corner SPEF=$$spef $(VIEWS_STA) flow/views_sdc_check.tcl \
	            > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	        $(VIEWS_PYTHON) flow/views_sdc_compare.py $(VIEWS_DIR)/sdc_check/$${mode}_$${corner}_flow.txt \
	            $(VIEWS_DIR)/sdc_check/$${mode}_$${corner}_sta.txt $(VIEWS_DIR)/sdc/alcester_ldpc_$${mode}_$${corner}.sdc \
	            $(VIEWS_DIR)/summary_sdc_$${mode}_$${corner}.txt >> $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    done & \
	    pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; test $$status -eq 0
	rm -rf $(VIEWS_DIR)/lib/early_* $(VIEWS_DIR)/lib/late_*
	$(VIEWS_PYTHON) flow/views_ports.py $(VIEWS_DIR)/summary_ports.txt $(VIEWS_DIR)/alcester_ldpc_*.lib > /dev/null
	{ echo "Hand-off views of $(FLOW_DESIGN), 6_final.$(FINAL_HASH), views $(VIEWS_HASH)"; echo; \
	  cat $(VIEWS_DIR)/summary_layout.txt; echo; \
	  echo "Metal clearance to each die edge"; cat $(VIEWS_DIR)/summary_edges.txt; echo; \
	  for corner in $(VIEWS_CORNERS); do cat $(VIEWS_DIR)/summary_func_$$corner.txt; done; echo; \
	  echo "Worst slack with the derates in the libraries, as the models were written"; \
	  for corner in $(VIEWS_CORNERS); do cat $(VIEWS_DIR)/summary_model_func_$$corner.txt; done; echo; \
	  echo "Port timing of the Liberty models"; cat $(VIEWS_DIR)/summary_ports.txt; echo; \
	  echo "Port slack under the hand-off SDC in plain sta, against the flow session under the mode SDC"; \
	  for corner in $(VIEWS_CORNERS); do \
	      for mode in $(VIEWS_MODES); do cat $(VIEWS_DIR)/summary_sdc_$${mode}_$${corner}.txt; done; \
	  done; } > $(VIEWS_DIR)/summary.txt
	rm -f $(FLOW_BUILD)/7_views.*.stamp
	touch $@

views-summary: views
	@cat $(VIEWS_DIR)/summary.txt

# ================================================================ comparison
# The macro's Liberty and LEF in place of the block, against the flat block
# with its SPEF, under each mode's SDC at each corner, with the input
# drivers of the SDC and without them.
VIEWS_CHECK_DIR ?= build/views_check

views-check: views
	pids=""; \
	for corner in $(VIEWS_CORNERS); do \
	    for mode in $(VIEWS_MODES); do \
	        mkdir -p $(VIEWS_CHECK_DIR)/$$corner/$$mode; \
	        for variant in signoff ideal; do \
	            for step in flat model; do \
	                log=$(VIEWS_CHECK_DIR)/$$corner/$$mode/$${step}_$${variant}.log; \
	                VIEWS_CHECK_DIR=$(VIEWS_CHECK_DIR) CORNER=$$corner MODE=$$mode STEP=$$step VARIANT=$$variant $(VIEWS_RUN) flow/views_check.tcl \
	                    > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	            done; \
	        done; \
	    done & \
	    pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; test $$status -eq 0
	for corner in $(VIEWS_CORNERS); do \
	    for mode in $(VIEWS_MODES); do \
	        cat $(VIEWS_CHECK_DIR)/$$corner/$$mode/ports_signoff.txt $(VIEWS_CHECK_DIR)/$$corner/$$mode/ports_ideal.txt; \
	    done; \
	done
