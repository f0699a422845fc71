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
# The lock is checked with the design check, since a run that judges
# nothing fails where the lock has nothing to compare.
lock:
	signoff run $(CONFIG) --only lock,design --out build/signoff/lock

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench -j $(CORES)

mutants:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/mutants -j $(CORES)

coverage:
	signoff run $(CONFIG) --only coverage --out build/signoff/coverage -j $(CORES)

# ---------------------------------------------------------------- flow
include flow/flow.mk
include flow/views.mk
-include murphi/model.mk

early: place
	signoff run $(CONFIG) --early build/alcester_ldpc/3_place.odb --out build/signoff/early -j $(CORES)

# ---------------------------------------------------------------- sign-off
include scripts/checks.mk

# Every stage from synthesis to GDS and the hand-off views, then the full
# sign-off run, which compares the committed views, and the project's own
# checks. A failing sign-off item does not stop the own checks, and the
# target fails if any of them failed.
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_ARGS ?=

signoff: flow views
	status=0; \
	signoff run $(CONFIG) --out build/signoff/$(FLOW_DESIGN) -j $(CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# The ECO database of make eco-insert, after its final stage. The bench
# runs for the throughput goal. Coverage, the mutants and the committed
# views belong to the flow's own run.
eco-insert-signoff: eco-insert-final
	signoff run $(CONFIG) -D build=$(ECO_INSERT_BUILD) --only design,bench,gatesim,logic,layout,decks,timing,goals \
	    --out build/signoff/eco_insert -j $(CORES)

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
