# ----------------------------------------------------------------------------
# Makefile : model, bench, flow and sign-off of alcester_ldpc
# ----------------------------------------------------------------------------

SHELL   := /bin/bash
PYTHON  ?= python3
CONFIG  := signoff/alcester_ldpc.toml
CORES   ?= 8

.PHONY: all tables cases model-test bench mutants coverage early signoff check-floorplan ci clean-signoff

all: bench

# ---------------------------------------------------------------- reference model
tables:
	$(PYTHON) -m model.gen_tables

cases:
	$(PYTHON) -m model.gen_cases

model-test:
	$(PYTHON) -m model.selftest

# ---------------------------------------------------------------- function
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench -j $(CORES)

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants -j $(CORES)

coverage:
	signoff run $(CONFIG) --only coverage --out build/signoff/coverage -j $(CORES)

# ---------------------------------------------------------------- flow
-include flow/flow.mk
-include murphi/model.mk

early: place
	signoff run $(CONFIG) --early build/alcester_ldpc/3_place.odb --out build/signoff/early -j $(CORES)

# ---------------------------------------------------------------- sign-off
signoff:
	signoff run $(CONFIG) -j $(CORES)
