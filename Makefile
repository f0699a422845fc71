# ----------------------------------------------------------------------------
# Makefile : model, bench, flow and sign-off of alcester_ldpc
# ----------------------------------------------------------------------------

SHELL   := /bin/bash
PYTHON  ?= python3
CONFIG  := signoff/alcester_ldpc.toml
CORES   ?= 8

.PHONY: all tables cases model-test lock bench mutants coverage early signoff eco-insert-signoff ci

all: bench

# ---------------------------------------------------------------- reference model
tables:
	$(PYTHON) -m model.gen_tables

cases:
	$(PYTHON) -m model.gen_cases

model-test:
	$(PYTHON) -m model.selftest

# ---------------------------------------------------------------- function
# The locked testbench's reset run expects output beats to go on at E0 and
# E1, where both handshake ports now read 0, so the bench, coverage and
# mutants run on a copy with patches/bench.patch applied (patches/patches.mk).
# The lock is checked on the project itself, with the design check, since
# a run that judges nothing fails where the lock has nothing to compare.
lock:
	signoff run $(CONFIG) --only lock,design --out build/signoff/lock

bench: lock patched-bench

mutants: lock patched-tree
	cd $(PATCHED_TREE) && signoff run $(CONFIG) --only design,bench,coverage,mutants --out ../signoff/mutants -j $(CORES)

coverage: patched-tree
	cd $(PATCHED_TREE) && signoff run $(CONFIG) --only coverage --out ../signoff/coverage -j $(CORES)

# ---------------------------------------------------------------- flow
include flow/flow.mk
include flow/views.mk
include patches/patches.mk
-include murphi/model.mk

early: place
	signoff run $(CONFIG) --early build/alcester_ldpc/3_place.odb --out build/signoff/early -j $(CORES)

# ---------------------------------------------------------------- sign-off
include scripts/checks.mk

# Every stage from synthesis to GDS and the hand-off views, then the full
# sign-off run on the patched copy, which compares the committed views, and
# the project's own checks. A failing sign-off item does not stop the own
# checks, and the target fails if any of them failed.
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_ARGS ?=

signoff: flow views lock patched-tree
	status=0; \
	(cd $(PATCHED_TREE) && signoff run $(CONFIG) -D build=../../$(FLOW_DESIGN) \
	    --out ../signoff/$(FLOW_DESIGN) -j $(CORES) $(SIGNOFF_ARGS)) || status=1; \
	case " $(SIGNOFF_ARGS) " in *" --record "*) cp $(PATCHED_TREE)/runs/signoff.csv runs/signoff.csv;; esac; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# The ECO database of make eco-insert, after its final stage. The bench
# runs for the throughput goal. Coverage, the mutants and the committed
# views belong to the flow's own run.
eco-insert-signoff: eco-insert-final patched-tree
	cd $(PATCHED_TREE) && signoff run $(CONFIG) -D build=../../$(notdir $(ECO_INSERT_BUILD)) \
	    --only design,bench,gatesim,logic,layout,decks,timing,goals --out ../signoff/eco_insert -j $(CORES)

# ---------------------------------------------------------------- continuous integration
CI_STEPS := model-test mutants place early check-floorplan

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "=== $$step: pass"; \
	  else failed=$$((failed + 1)); echo "=== $$step: FAIL"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
