# ----------------------------------------------------------------------------
# eco.mk : release 1.3 as an ECO on the routed 1.2 database
# ----------------------------------------------------------------------------

ECO_BUILD    := build/alcester_ldpc_eco
ECO_TREE     := $(ECO_BUILD)/tree
ECO_LOGS     := $(ECO_BUILD)/logs
ECO_START    := $(FLOW_BUILD)/5_eco.odb
ECO_PATCHES  := eco/function.patch eco/bench.patch
ECO_CONFIG   := eco/alcester_ldpc_eco.toml
ECO_SIGNOFF  := $(ECO_BUILD)/signoff/alcester_ldpc_eco
ECO_ENTRY    := BUFx12_ASAP7_75t_R

.PHONY: eco-tree eco-synth eco-insert-13 eco-final eco-views eco-views-check eco-signoff eco-own-checks eco-bench

# ================================================================ content hashes
# The patched tree is the project's own files with the patches applied, so
# its hash covers every tracked file. Synthesis follows the patched RTL
# alone, and the edit chains the release database's stage hash.
ECO_TREE_HASH   := $(shell (git ls-files -z | xargs -0 cat; cat $(ECO_PATCHES)) | sha256sum | cut -c1-16)
ECO_SYNTH_HASH  := $(shell (echo $(SYNTH_HASH); cat eco/function.patch) | sha256sum | cut -c1-16)
ECO_EDIT_INPUTS := eco/cone.py eco/registers.txt eco/edit.tcl flow/eco_insert.tcl flow/eco_insert_extract.tcl \
                   flow/eco_insert_route.tcl flow/eco_insert_splice.tcl flow/eco_insert_report.tcl \
                   flow/eco_wires.tcl flow/eco_figures.tcl flow/setup.tcl flow/corners.tcl constraints/flow.sdc
ECO_EDIT_HASH   := $(shell (echo $(ECO_SYNTH_HASH) $(ECO_HASH) $(ECO_ENTRY); cat $(ECO_EDIT_INPUTS)) | sha256sum | cut -c1-16)
ECO_FINAL_HASH  := $(shell (echo $(ECO_EDIT_HASH); cat $(FINAL_INPUTS)) | sha256sum | cut -c1-16)

ECO_TREE_STAMP  := $(ECO_BUILD)/0_tree.$(ECO_TREE_HASH).stamp
ECO_SYNTH_STAMP := $(ECO_BUILD)/1_synth.$(ECO_SYNTH_HASH).stamp
ECO_EDIT_STAMP  := $(ECO_BUILD)/5_eco.$(ECO_EDIT_HASH).stamp
ECO_FINAL_STAMP := $(ECO_BUILD)/6_final.$(ECO_FINAL_HASH).stamp

eco_missing = $(if $(wildcard $(ECO_BUILD)/$(1)),,flow-force)

eco-tree: $(ECO_TREE_STAMP)
eco-synth: $(ECO_SYNTH_STAMP)
eco-insert-13: $(ECO_EDIT_STAMP)
eco-final: $(ECO_FINAL_STAMP)

# ================================================================ patched tree
$(ECO_TREE_STAMP): $(call eco_missing,tree/design.json)
	rm -rf $(ECO_TREE) $(ECO_BUILD)/0_tree.*.stamp
	mkdir -p $(ECO_TREE)
	git ls-files -z | xargs -0 cp --parents -t $(ECO_TREE)
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_TREE) < $$patch || exit 1; done
	touch $@

# ================================================================ synthesis
# The patched RTL goes through the release's own synthesis script. The tree
# is remade whenever any tracked file changes, so synthesis follows the
# hash of the RTL and the function patch, not the tree's date.
$(ECO_SYNTH_STAMP): $(call eco_missing,1_synth.v) | $(ECO_TREE_STAMP)
	mkdir -p $(ECO_LOGS)
	scratch=$$(mktemp -d /tmp/synth.XXXXXX) && \
	TERM=$${TERM:-xterm} TMPDIR=$$scratch BUILD_DIR=$(ECO_BUILD) \
	    RTL_FILES="$(addprefix $(ECO_TREE)/,$(RTL_FILES))" \
	    yosys -q -c flow/synth.tcl -l $(ECO_LOGS)/1_synth.log; \
	status=$$?; rm -rf $$scratch; test $$status -eq 0
	rm -f $(ECO_BUILD)/1_synth.*.stamp
	touch $@

# ================================================================ edit, repair and route
# The cones of the changed registers are copied from the patched netlist
# into the routed release database (eco/cone.py, eco/edit.tcl), and the ECO
# insertion repairs, legalises and reroutes around them.
$(ECO_EDIT_STAMP): $(ECO_SYNTH_STAMP) $(ECO_STAMP) $(call eco_missing,5_eco.odb)
	$(PYTHON) eco/cone.py $(ECO_BUILD)/1_synth.v $(FLOW_BUILD)/1_synth.v eco/registers.txt $(ECO_BUILD)/eco_edit.txt
	ECO_EDIT_LIST=$(ECO_BUILD)/eco_edit.txt ECO_ENTRY_MASTER=$(ECO_ENTRY) \
	    $(MAKE) --no-print-directory eco-insert ECO_INSERT_DB=$(ECO_START) ECO_INSERT_DIR=$(ECO_BUILD) \
	    ECO_INSERT_EDIT=eco/edit.tcl ECO_INSERT_WINDOWS=24
	cp $(ECO_BUILD)/5_eco_insert.odb $(ECO_BUILD)/5_eco.odb
	rm -f $(ECO_BUILD)/5_eco.*.stamp
	touch $@

# ================================================================ final
$(ECO_FINAL_STAMP): $(ECO_EDIT_STAMP) $(call eco_missing,6_final.gds)
	BUILD_DIR=$(ECO_BUILD) QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) flow/final.tcl \
	    > $(ECO_LOGS)/6_final.log 2>&1 || { tail -40 $(ECO_LOGS)/6_final.log; false; }
	klayout -zz -r flow/def2gds.py -rd build=$(ECO_BUILD) -rd design=$(FLOW_DESIGN) \
	    > $(ECO_LOGS)/6_final_gds.log 2>&1 || { tail -20 $(ECO_LOGS)/6_final_gds.log; false; }
	for scene in func_slow func_fast shift_fast; do \
	    log=$(ECO_LOGS)/6_final_$$scene.log; \
	    BUILD_DIR=$(ECO_BUILD) STAGE=6_final MODE=$${scene%_*} CORNER=$${scene#*_} \
	        $(OPENROAD_RUN) flow/report_corner.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	done
	rm -f $(ECO_BUILD)/6_final.*.stamp
	touch $@

# ================================================================ views
# The release's views recipe on the ECO's build folder, and slew axes in
# its timing models (eco/views.mk).
eco-views: $(ECO_FINAL_STAMP)
	BUILD_DIR=$(ECO_BUILD) $(MAKE) --no-print-directory -f eco/views.mk views-slew \
	    FLOW_BUILD=$(ECO_BUILD) FLOW_LOGS=$(ECO_LOGS) FINAL_HASH=$(ECO_FINAL_HASH)

# ================================================================ sign-off
# The ECO's sign-off runs in the patched tree, so that the bench, the
# model and the RTL are those of release 1.3. Its build and start
# databases are named from there.
# A recording run writes the tree's runs/signoff.csv, whose rows of the
# ECO then replace those of the project's own.
eco-signoff: eco-views
	status=0; \
	(cd $(ECO_TREE) && signoff run $(ECO_CONFIG) -D build=.. -D start=../../$(notdir $(FLOW_BUILD))/5_eco.odb \
	    --out ../signoff/alcester_ldpc_eco -j $(CORES) $(SIGNOFF_ARGS)) || status=1; \
	case " $(SIGNOFF_ARGS) " in *" --record "*) \
	    { grep -v '^alcester_ldpc_eco,' runs/signoff.csv; grep '^alcester_ldpc_eco,' $(ECO_TREE)/runs/signoff.csv; } \
	        > runs/signoff.csv.new && mv runs/signoff.csv.new runs/signoff.csv;; \
	esac; \
	exit $$status

# The own checks run in the patched tree too, so that the idle-power
# workload is the patched bench. The ECO keeps the release's floorplan,
# and the cell count is taken on the ECO's final database.
eco-own-checks: $(ECO_FINAL_STAMP) $(ECO_TREE_STAMP)
	cd $(ECO_TREE) && $(MAKE) --no-print-directory -f scripts/checks.mk own-checks CHECK_BUILD=.. CHECK_WORK=../own_checks \
	    CHECK_FLOORPLAN=../../$(notdir $(FLOW_BUILD))/2_floorplan.odb CHECK_PLACED=../6_final.odb

# The patched model's self-test and bench, as CI runs them.
eco-bench: $(ECO_TREE_STAMP)
	cd $(ECO_TREE) && $(PYTHON) -m model.selftest
	cd $(ECO_TREE) && signoff run $(ECO_CONFIG) -D build=.. -D start=../../$(notdir $(FLOW_BUILD))/5_eco.odb \
	    --only design,bench --out ../signoff/bench -j $(CORES)

# The ECO's timing models against its flat block, which must agree within
# 3 ps at every port with the drivers of func.sdc on the inputs and clk.
eco-views-check: eco-views
	BUILD_DIR=$(ECO_BUILD) $(MAKE) --no-print-directory -f eco/views.mk views-check \
	    FLOW_BUILD=$(ECO_BUILD) FLOW_LOGS=$(ECO_LOGS) FINAL_HASH=$(ECO_FINAL_HASH) VIEWS_CHECK_DIR=$(ECO_BUILD)/views_check \
	    > $(ECO_LOGS)/views_check.log
	$(PYTHON) scripts/views_agreement.py $(ECO_BUILD)/views_check --variant signoff
	$(PYTHON) scripts/views_agreement.py $(ECO_BUILD)/views_check --variant ideal
