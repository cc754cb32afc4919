# Walnut-LLR build and sign-off

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/walnut_llr.toml
OUT := build

.PHONY: all ci test model-check cases cases-check bench function early check-floorplan signoff lock clean bump-sources-check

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

# The sign-off drop analysis takes the bump feed points from signoff/bump_sources.toml, a copy
# of the file that the place stage writes; this fails when the copy is stale.
bump-sources-check: place
	cmp $(FLOW_BUILD)/reports/asap7/walnut_llr/base/3_place_bump_sources.toml signoff/bump_sources.toml

# every stage to GDS, the whole sign-off run, the drop per rail, the floorplan rules on the
# final database and the netlist checks; hours, so outside CI
FINAL_ODB = $(FLOW_RESULTS)/6_final.odb
signoff: final bump-sources-check
	status=0; \
	$(SIGNOFF) run $(CONFIG) || status=1; \
	$(PYTHON) scripts/ir_per_rail.py $(OUT)/signoff/walnut_llr --out $(OUT)/signoff/ir_per_rail.txt || status=1; \
	CHECK_ODB=$(abspath $(FINAL_ODB)) openroad -no_init -exit scripts/check_floorplan.tcl \
	  | tee $(OUT)/signoff/check_floorplan_final.txt; \
	test $${PIPESTATUS[0]} -eq 0 || status=1; \
	$(MAKE) netlist-checks NETLIST_ODB=$(FINAL_ODB) || status=1; \
	exit $$status

clean:
	rm -rf $(OUT)/*
