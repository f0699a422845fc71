# ----------------------------------------------------------------------------
# flow.mk : synthesis to GDS of alcester_ldpc
# ----------------------------------------------------------------------------

FLOW_DESIGN   := alcester_ldpc
FLOW_BUILD    := build/$(FLOW_DESIGN)
FLOW_LOGS     := $(FLOW_BUILD)/logs
RTL_PACKAGES  := rtl/alcester_pkg.sv rtl/alcester_tables_pkg.sv
RTL_FILES     := $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/*.sv)))
OPENROAD_RUN  := openroad -no_init -no_splash -threads 8 -exit

# Detailed routing takes most of a run's time, so it has more threads. Each
# stage keeps a fixed count, since the router's result depends on it.
OPENROAD_ROUTE := openroad -no_init -no_splash -threads 12 -exit

# ================================================================ content hashes
# A stage reruns when the hash of its inputs changes, whatever the file times.
# Each hash chains the previous stage's, so a new netlist redoes what follows.
flow_hash = $(shell cat $(1) | sha256sum | cut -c1-16)

SYNTH_INPUTS     := $(RTL_FILES) flow/synth.tcl flow/merge_liberty.py
FLOORPLAN_INPUTS := flow/setup.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl constraints/flow.sdc
PLACE_INPUTS     := flow/setup.tcl flow/place.tcl flow/place_mirror.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/report.tcl \
                    flow/report_func.tcl flow/picture.tcl constraints/flow.sdc constraints/func.sdc
CTS_INPUTS       := flow/setup.tcl flow/corners.tcl flow/cts.tcl flow/cts_mirror.tcl flow/clock_balance.tcl flow/sram_clock.tcl flow/clock_pad.tcl \
                    flow/clock_trim.tcl \
                    flow/report_corner.tcl \
                    constraints/flow.sdc constraints/func.sdc
ROUTE_INPUTS     := flow/setup.tcl flow/corners.tcl flow/route.tcl constraints/flow.sdc
ECO_INPUTS       := flow/setup.tcl flow/corners.tcl flow/eco_extract.tcl flow/eco.tcl \
                    flow/clock_balance.tcl flow/clock_trim.tcl flow/eco_slew.tcl \
                    constraints/flow.sdc
FINAL_INPUTS     := flow/setup.tcl flow/corners.tcl flow/final.tcl flow/sram_supplies.tcl flow/def2gds.py \
                    flow/report_corner.tcl \
                    constraints/func.sdc constraints/shift.sdc

SYNTH_HASH     := $(call flow_hash,$(SYNTH_INPUTS))
FLOORPLAN_HASH := $(shell (echo $(SYNTH_HASH); cat $(FLOORPLAN_INPUTS)) | sha256sum | cut -c1-16)
PLACE_HASH     := $(shell (echo $(FLOORPLAN_HASH); cat $(PLACE_INPUTS)) | sha256sum | cut -c1-16)
CTS_HASH       := $(shell (echo $(PLACE_HASH); cat $(CTS_INPUTS)) | sha256sum | cut -c1-16)
ROUTE_HASH     := $(shell (echo $(CTS_HASH); cat $(ROUTE_INPUTS)) | sha256sum | cut -c1-16)
ECO_HASH       := $(shell (echo $(ROUTE_HASH); cat $(ECO_INPUTS)) | sha256sum | cut -c1-16)
FINAL_HASH     := $(shell (echo $(ECO_HASH); cat $(FINAL_INPUTS)) | sha256sum | cut -c1-16)

SYNTH_STAMP     := $(FLOW_BUILD)/1_synth.$(SYNTH_HASH).stamp
FLOORPLAN_STAMP := $(FLOW_BUILD)/2_floorplan.$(FLOORPLAN_HASH).stamp
PLACE_STAMP     := $(FLOW_BUILD)/3_place.$(PLACE_HASH).stamp
CTS_STAMP       := $(FLOW_BUILD)/4_cts.$(CTS_HASH).stamp
ROUTE_STAMP     := $(FLOW_BUILD)/5_route.$(ROUTE_HASH).stamp
ECO_STAMP       := $(FLOW_BUILD)/5_eco.$(ECO_HASH).stamp
FINAL_STAMP     := $(FLOW_BUILD)/6_final.$(FINAL_HASH).stamp

# A stage also reruns when its product has gone.
flow_missing = $(if $(wildcard $(FLOW_BUILD)/$(1)),,flow-force)

.PHONY: synth floorplan place cts route eco final gds flow check-floorplan flow-force

synth: $(SYNTH_STAMP)
floorplan: $(FLOORPLAN_STAMP)
place: $(PLACE_STAMP)
cts: $(CTS_STAMP)
route: $(ROUTE_STAMP)
eco: $(ECO_STAMP)
final: $(FINAL_STAMP)
gds: final
flow: final

# ================================================================ stages
# ABC keeps a cache of merged Liberty files in TMPDIR, and a copy shared
# with other runs was seen to crash it, so every synthesis has its own. ABC
# also hangs with TERM unset and a long TMPDIR, as in CI, so the folder is a
# short one under /tmp and TERM is set.
$(SYNTH_STAMP): $(call flow_missing,1_synth.v)
	mkdir -p $(FLOW_LOGS)
	scratch=$$(mktemp -d /tmp/synth.XXXXXX) && \
	TERM=$${TERM:-xterm} TMPDIR=$$scratch RTL_FILES="$(RTL_FILES)" \
	    yosys -q -c flow/synth.tcl -l $(FLOW_LOGS)/1_synth.log; \
	status=$$?; rm -rf $$scratch; test $$status -eq 0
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
	$(OPENROAD_RUN) flow/place_mirror.tcl > $(FLOW_LOGS)/3_place_mirror.log 2>&1 || { tail -40 $(FLOW_LOGS)/3_place_mirror.log; false; }
	$(OPENROAD_RUN) flow/report_func.tcl > $(FLOW_LOGS)/3_place_func.log 2>&1 || { tail -20 $(FLOW_LOGS)/3_place_func.log; false; }
	QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) flow/picture.tcl > $(FLOW_LOGS)/3_place_picture.log 2>&1 || { tail -20 $(FLOW_LOGS)/3_place_picture.log; false; }
	rm -f $(FLOW_BUILD)/3_place.*.stamp
	touch $@

# One session a corner gives the figures that are compared with sign-off.
flow_corner = STAGE=$(1) MODE=$(2) CORNER=$(3) $(OPENROAD_RUN) flow/report_corner.tcl \
	> $(FLOW_LOGS)/$(1)_$(2)_$(3).log 2>&1 || { tail -20 $(FLOW_LOGS)/$(1)_$(2)_$(3).log; false; }

$(CTS_STAMP): $(PLACE_STAMP) $(call flow_missing,4_cts.odb)
	mkdir -p $(FLOW_LOGS)
	$(OPENROAD_RUN) flow/cts.tcl > $(FLOW_LOGS)/4_cts.log 2>&1 || { tail -40 $(FLOW_LOGS)/4_cts.log; false; }
	$(OPENROAD_RUN) flow/cts_mirror.tcl > $(FLOW_LOGS)/4_cts_mirror.log 2>&1 || { tail -40 $(FLOW_LOGS)/4_cts_mirror.log; false; }
	$(call flow_corner,4_cts,func,slow)
	$(call flow_corner,4_cts,func,fast)
	rm -f $(FLOW_BUILD)/4_cts.*.stamp
	touch $@

$(ROUTE_STAMP): $(CTS_STAMP) $(call flow_missing,5_route.odb)
	mkdir -p $(FLOW_LOGS)
	$(OPENROAD_ROUTE) flow/route.tcl > $(FLOW_LOGS)/5_route.log 2>&1 || { tail -40 $(FLOW_LOGS)/5_route.log; false; }
	rm -f $(FLOW_BUILD)/5_route.*.stamp
	touch $@

# The routed clock tree is trimmed and the setup misses left by routing are
# repaired by threshold-voltage swaps on the routed database, against its
# extracted wires (flow/eco.tcl). The extraction runs in a session of its
# own (flow/eco_extract.tcl).
$(ECO_STAMP): $(ROUTE_STAMP) $(call flow_missing,5_eco.odb)
	mkdir -p $(FLOW_LOGS)
	rm -f $(FLOW_BUILD)/5_eco.spef
	$(OPENROAD_RUN) flow/eco_extract.tcl > $(FLOW_LOGS)/5_eco_extract.log 2>&1 || { tail -40 $(FLOW_LOGS)/5_eco_extract.log; false; }
	$(OPENROAD_RUN) flow/eco.tcl > $(FLOW_LOGS)/5_eco.log 2>&1 || { tail -40 $(FLOW_LOGS)/5_eco.log; false; }
	rm -f $(FLOW_BUILD)/5_eco.*.stamp
	touch $@

# The GDS takes the platform's layer map and cell layouts, and the SRAMs,
# which have no layout in the kit, stay empty cells.
$(FINAL_STAMP): $(ECO_STAMP) $(call flow_missing,6_final.gds)
	mkdir -p $(FLOW_LOGS)
	QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) flow/final.tcl > $(FLOW_LOGS)/6_final.log 2>&1 || { tail -40 $(FLOW_LOGS)/6_final.log; false; }
	klayout -zz -r flow/def2gds.py -rd build=$(FLOW_BUILD) -rd design=$(FLOW_DESIGN) \
	    > $(FLOW_LOGS)/6_final_gds.log 2>&1 || { tail -20 $(FLOW_LOGS)/6_final_gds.log; false; }
	$(call flow_corner,6_final,func,slow)
	$(call flow_corner,6_final,func,fast)
	$(call flow_corner,6_final,shift,fast)
	rm -f $(FLOW_BUILD)/6_final.*.stamp
	touch $@

# ================================================================ ECO insertion
# New and resized cells on the routed database, with only their nets
# rerouted (flow/eco_insert.tcl, run record ECO Insertion on the Routed
# Block). The target is no input of the final stage, which keeps reading
# 5_eco.odb. It reads 5_eco.odb, or the database given as ECO_INSERT_DB,
# which then needs no flow stage, and writes to ECO_INSERT_DIR. A
# functional ECO's edit script is given as ECO_INSERT_EDIT. The router
# runs in windows of the die, one session each, until every net is routed.
# An attempt that stops on a pin without access point (DRT-1231) frees that
# cell's nets for the next one, at most three times a window.
ECO_INSERT_DB     ?=
ECO_INSERT_DIR    ?= $(FLOW_BUILD)
ECO_INSERT_EDIT   ?=
ECO_INSERT_INPUT  := $(or $(ECO_INSERT_DB),$(FLOW_BUILD)/5_eco.odb)
ECO_INSERT_MARGIN ?= 9
ECO_INSERT_SETUP_MARGIN ?= 3
ECO_INSERT_WINDOWS ?= 12
OPENROAD_ECO      := openroad -no_init -no_splash -threads 4 -exit
ECO_INSERT_FILES  := 5_eco_insert.odb 5_eco_insert.spef 5_eco_insert_input.spef 5_eco_insert_edit.odb \
                     5_eco_insert_edit.def 5_eco_insert_nets.txt 5_eco_insert_guides.txt \
                     5_eco_insert_input_prints.txt 5_eco_insert_wires_*.txt 5_eco_insert_freed.txt

.PHONY: eco-insert

eco-insert: $(if $(ECO_INSERT_DB),,$(ECO_STAMP))
	mkdir -p $(ECO_INSERT_DIR)/logs
	rm -f $(addprefix $(ECO_INSERT_DIR)/,$(ECO_INSERT_FILES)) $(ECO_INSERT_DIR)/reports/5_eco_insert*
	ECO_INSERT_DB=$(ECO_INSERT_INPUT) ECO_INSERT_SPEF=$(ECO_INSERT_DIR)/5_eco_insert_input.spef \
	    BUILD_DIR=$(ECO_INSERT_DIR) $(OPENROAD_ECO) flow/eco_insert_extract.tcl > $(ECO_INSERT_DIR)/logs/5_eco_insert_extract.log 2>&1 || \
	    { tail -40 $(ECO_INSERT_DIR)/logs/5_eco_insert_extract.log; false; }
	$(if $(ECO_INSERT_EDIT),ECO_INSERT_EDIT=$(ECO_INSERT_EDIT)) \
	    ECO_INSERT_INPUT=$(ECO_INSERT_INPUT) ECO_INSERT_MARGIN=$(ECO_INSERT_MARGIN) ECO_INSERT_SETUP_MARGIN=$(ECO_INSERT_SETUP_MARGIN) \
	    BUILD_DIR=$(ECO_INSERT_DIR) $(OPENROAD_ECO) flow/eco_insert.tcl > $(ECO_INSERT_DIR)/logs/5_eco_insert.log 2>&1 || \
	    { tail -40 $(ECO_INSERT_DIR)/logs/5_eco_insert.log; false; }
	touch $(ECO_INSERT_DIR)/5_eco_insert_freed.txt
	for window in $$(seq 1 $(ECO_INSERT_WINDOWS)); do \
	    for attempt in 1 2 3 4; do \
	        log=$(ECO_INSERT_DIR)/logs/5_eco_insert_route_$${window}_$$attempt.log; \
	        ECO_INSERT_WINDOW=$$window ECO_INSERT_ATTEMPT=$$attempt \
	            BUILD_DIR=$(ECO_INSERT_DIR) $(OPENROAD_ECO) flow/eco_insert_route.tcl > $$log 2>&1 && break; \
	        pins=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $$log); \
	        if [ -z "$$pins" ] || [ $$attempt -eq 4 ]; then tail -40 $$log; exit 1; fi; \
	        echo "$$pins" >> $(ECO_INSERT_DIR)/5_eco_insert_freed.txt; \
	    done; \
	    grep -q '^nets_left  *0$$' $(ECO_INSERT_DIR)/reports/5_eco_insert_route_$${window}_$$attempt.txt && break; \
	    if [ $$window -eq $(ECO_INSERT_WINDOWS) ]; then echo "nets left after $$window windows"; exit 1; fi; \
	done
	BUILD_DIR=$(ECO_INSERT_DIR) $(OPENROAD_ECO) flow/eco_insert_splice.tcl > $(ECO_INSERT_DIR)/logs/5_eco_insert_splice.log 2>&1 || \
	    { tail -40 $(ECO_INSERT_DIR)/logs/5_eco_insert_splice.log; false; }
	ECO_INSERT_DB=$(ECO_INSERT_DIR)/5_eco_insert.odb ECO_INSERT_SPEF=$(ECO_INSERT_DIR)/5_eco_insert.spef \
	    BUILD_DIR=$(ECO_INSERT_DIR) $(OPENROAD_ECO) flow/eco_insert_extract.tcl > $(ECO_INSERT_DIR)/logs/5_eco_insert_extract_after.log 2>&1 || \
	    { tail -40 $(ECO_INSERT_DIR)/logs/5_eco_insert_extract_after.log; false; }
	BUILD_DIR=$(ECO_INSERT_DIR) $(OPENROAD_ECO) flow/eco_insert_report.tcl > $(ECO_INSERT_DIR)/logs/5_eco_insert_report.log 2>&1 || \
	    { tail -40 $(ECO_INSERT_DIR)/logs/5_eco_insert_report.log; false; }

# The ECO database goes through the final stage in a build folder of its
# own, beside the flow's, so that sign-off can judge it with -D build.
ECO_INSERT_BUILD := $(FLOW_BUILD)_eco_insert
ECO_INSERT_LOGS  := $(ECO_INSERT_BUILD)/logs

.PHONY: eco-insert-final

eco-insert-final:
	test -f $(FLOW_BUILD)/5_eco_insert.odb
	rm -rf $(ECO_INSERT_BUILD)
	mkdir -p $(ECO_INSERT_LOGS)
	cp $(FLOW_BUILD)/1_synth.v $(ECO_INSERT_BUILD)/1_synth.v
	cp $(FLOW_BUILD)/5_eco_insert.odb $(ECO_INSERT_BUILD)/5_eco.odb
	BUILD_DIR=$(ECO_INSERT_BUILD) QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) flow/final.tcl \
	    > $(ECO_INSERT_LOGS)/6_final.log 2>&1 || { tail -40 $(ECO_INSERT_LOGS)/6_final.log; false; }
	klayout -zz -r flow/def2gds.py -rd build=$(ECO_INSERT_BUILD) -rd design=$(FLOW_DESIGN) \
	    > $(ECO_INSERT_LOGS)/6_final_gds.log 2>&1 || { tail -20 $(ECO_INSERT_LOGS)/6_final_gds.log; false; }
	for scene in func_slow func_fast shift_fast; do \
	    log=$(ECO_INSERT_LOGS)/6_final_$$scene.log; \
	    BUILD_DIR=$(ECO_INSERT_BUILD) STAGE=6_final MODE=$${scene%_*} CORNER=$${scene#*_} \
	        $(OPENROAD_RUN) flow/report_corner.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	done

# ================================================================ checks
check-floorplan: $(PLACE_STAMP)
	$(OPENROAD_RUN) flow/check_floorplan.tcl
