# ----------------------------------------------------------------------------
# flow.mk : synthesis, floorplan and placement of alcester_ldpc
# ----------------------------------------------------------------------------

FLOW_DESIGN   := alcester_ldpc
FLOW_BUILD    := build/$(FLOW_DESIGN)
FLOW_LOGS     := $(FLOW_BUILD)/logs
RTL_PACKAGES  := rtl/alcester_pkg.sv rtl/alcester_tables_pkg.sv
RTL_FILES     := $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/*.sv)))
OPENROAD_RUN  := openroad -no_init -no_splash -threads 8 -exit

# ================================================================ content hashes
# A stage reruns when the hash of its inputs changes, whatever the file times.
# Each hash chains the previous stage's, so a new netlist redoes what follows.
flow_hash = $(shell cat $(1) | sha256sum | cut -c1-16)

SYNTH_INPUTS     := $(RTL_FILES) flow/synth.tcl
FLOORPLAN_INPUTS := flow/setup.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl constraints/flow.sdc
PLACE_INPUTS     := flow/setup.tcl flow/place.tcl flow/scan_swap.tcl flow/report.tcl flow/report_func.tcl \
                    flow/picture.tcl constraints/flow.sdc constraints/func.sdc

SYNTH_HASH     := $(call flow_hash,$(SYNTH_INPUTS))
FLOORPLAN_HASH := $(shell (echo $(SYNTH_HASH); cat $(FLOORPLAN_INPUTS)) | sha256sum | cut -c1-16)
PLACE_HASH     := $(shell (echo $(FLOORPLAN_HASH); cat $(PLACE_INPUTS)) | sha256sum | cut -c1-16)

SYNTH_STAMP     := $(FLOW_BUILD)/1_synth.$(SYNTH_HASH).stamp
FLOORPLAN_STAMP := $(FLOW_BUILD)/2_floorplan.$(FLOORPLAN_HASH).stamp
PLACE_STAMP     := $(FLOW_BUILD)/3_place.$(PLACE_HASH).stamp

# A stage also reruns when its product has gone.
flow_missing = $(if $(wildcard $(FLOW_BUILD)/$(1)),,flow-force)

.PHONY: synth floorplan place check-floorplan flow-force

synth: $(SYNTH_STAMP)
floorplan: $(FLOORPLAN_STAMP)
place: $(PLACE_STAMP)

# ================================================================ stages
# ABC keeps a cache of merged Liberty files in TMPDIR, and a copy shared
# with other runs was seen to crash it, so every synthesis has its own.
$(SYNTH_STAMP): $(call flow_missing,1_synth.v)
	rm -rf $(FLOW_BUILD)/tmp
	mkdir -p $(FLOW_LOGS) $(FLOW_BUILD)/tmp
	TMPDIR=$(abspath $(FLOW_BUILD)/tmp) RTL_FILES="$(RTL_FILES)" \
	    yosys -q -c flow/synth.tcl -l $(FLOW_LOGS)/1_synth.log
	rm -f $(FLOW_BUILD)/1_synth.*.stamp
	touch $@

$(FLOORPLAN_STAMP): $(SYNTH_STAMP) $(call flow_missing,2_floorplan.odb)
	mkdir -p $(FLOW_LOGS)
	$(OPENROAD_RUN) flow/floorplan.tcl > $(FLOW_LOGS)/2_floorplan.log 2>&1 || { tail -40 $(FLOW_LOGS)/2_floorplan.log; false; }
	rm -f $(FLOW_BUILD)/2_floorplan.*.stamp
	touch $@

$(PLACE_STAMP): $(FLOORPLAN_STAMP) $(call flow_missing,3_place.odb)
	mkdir -p $(FLOW_LOGS)
	$(OPENROAD_RUN) flow/place.tcl > $(FLOW_LOGS)/3_place.log 2>&1 || { tail -40 $(FLOW_LOGS)/3_place.log; false; }
	$(OPENROAD_RUN) flow/report_func.tcl > $(FLOW_LOGS)/3_place_func.log 2>&1 || { tail -20 $(FLOW_LOGS)/3_place_func.log; false; }
	QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) flow/picture.tcl > $(FLOW_LOGS)/3_place_picture.log 2>&1 || { tail -20 $(FLOW_LOGS)/3_place_picture.log; false; }
	rm -f $(FLOW_BUILD)/3_place.*.stamp
	touch $@

# ================================================================ checks
check-floorplan: $(PLACE_STAMP)
	$(OPENROAD_RUN) flow/check_floorplan.tcl
