# ----------------------------------------------------------------------------
# checks.mk : own checks beside sign-off
# ----------------------------------------------------------------------------

OWN_CHECKS_MK   := $(lastword $(MAKEFILE_LIST))
CHECK_BUILD     ?= build/alcester_ldpc
CHECK_WORK      ?= build/own_checks
CHECK_SYNTH     ?= $(CHECK_BUILD)/1_synth.v
CHECK_FLOORPLAN ?= $(CHECK_BUILD)/2_floorplan.odb
CHECK_PLACED    ?= $(CHECK_BUILD)/3_place.odb
CHECK_FINAL     ?= $(CHECK_BUILD)/6_final.odb
CHECK_SDC       ?= constraints/func.sdc
CHECK_DESIGN    ?= design.json
CHECK_SPEF_SLOW ?=
CHECK_SPEF_FAST ?=
CHECK_SPEF_TYP  ?=
CHECK_PYTHON    ?= python3

OWN_CHECK_TARGETS := check-scan-shift check-reset-xprop check-slvt-share check-clock-skew \
                     check-idle-power check-floorplan-shape check-cell-count

.PHONY: own-checks $(OWN_CHECK_TARGETS)

# ================================================================ all
# Every check runs even after a miss, and the target fails if any missed.
own-checks:
	@failed=""; \
	for target in $(OWN_CHECK_TARGETS); do \
	    echo "=== $$target"; \
	    $(MAKE) --no-print-directory -f $(OWN_CHECKS_MK) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

# ================================================================ simulation
check-scan-shift:
	$(CHECK_PYTHON) scripts/scan_shift.py $(CHECK_FINAL) --work $(CHECK_WORK)/scan_shift

check-reset-xprop:
	$(CHECK_PYTHON) scripts/reset_xprop.py $(CHECK_SYNTH) --work $(CHECK_WORK)/reset_xprop

check-idle-power:
	$(CHECK_PYTHON) scripts/idle_power.py $(CHECK_FINAL) --sdc $(CHECK_SDC) --design $(CHECK_DESIGN) \
	    $(if $(CHECK_SPEF_TYP),--spef $(CHECK_SPEF_TYP)) --work $(CHECK_WORK)/idle_power

# ================================================================ layout
check-slvt-share:
	@FINAL_DB=$(CHECK_FINAL) scripts/run_openroad.sh scripts/slvt_share.tcl $(CHECK_WORK)/slvt_share.log

# Each corner is loaded in a session of its own.
check-clock-skew:
	@status=0; \
	FINAL_DB=$(CHECK_FINAL) SDC_FILE=$(CHECK_SDC) CORNER=slow SPEF=$(CHECK_SPEF_SLOW) ARRIVALS=$(CHECK_WORK)/clock_skew_slow.txt \
	    scripts/run_openroad.sh scripts/clock_skew.tcl $(CHECK_WORK)/clock_skew_slow.log || status=1; \
	FINAL_DB=$(CHECK_FINAL) SDC_FILE=$(CHECK_SDC) CORNER=fast SPEF=$(CHECK_SPEF_FAST) ARRIVALS=$(CHECK_WORK)/clock_skew_fast.txt \
	    scripts/run_openroad.sh scripts/clock_skew.tcl $(CHECK_WORK)/clock_skew_fast.log || status=1; \
	exit $$status

check-floorplan-shape:
	@FLOORPLAN_DB=$(CHECK_FLOORPLAN) scripts/run_openroad.sh scripts/floorplan_shape.tcl $(CHECK_WORK)/floorplan_shape.log

check-cell-count:
	@PLACED_DB=$(CHECK_PLACED) scripts/run_openroad.sh scripts/cell_count.tcl $(CHECK_WORK)/cell_count.log
