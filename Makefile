# Walnut-LLR build and sign-off

PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/walnut_llr.toml
OUT := build

.PHONY: all ci test model-check cases cases-check bench function early check-floorplan signoff lock clean

all: place

# reference model and vectors
model-check:
	$(PYTHON) model/check_float.py

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

cases-check:
	$(PYTHON) model/gen_cases.py --check

# sign-off groups that need only sources
lock:
	$(SIGNOFF) lock

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(OUT)/signoff/bench

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(OUT)/signoff/function

include flow/flow.mk
include flow/backend.mk
include scripts/netlist_checks.mk

# constraints and taps on the placed database
early: place
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_ODB) --out $(OUT)/signoff/early

check-floorplan: place
	$(FLOORPLAN_CHECK)

# what CI runs on every landing
ci: model-check cases-check function place early check-floorplan

test: ci

# every stage to GDS, the whole sign-off run and the netlist checks; hours, so outside CI
signoff: final
	status=0; \
	$(SIGNOFF) run $(CONFIG) || status=1; \
	$(MAKE) netlist-checks || status=1; \
	exit $$status

clean:
	rm -rf $(OUT)/*
