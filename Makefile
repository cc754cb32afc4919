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
include flow/views.mk
include scripts/netlist_checks.mk
include eco/eco.mk
include four_lane/four_lane.mk
include two_lane/two_lane.mk
# The copies that the two-lane and four-lane targets make hold no tests/ folder
-include tests/resync/resync.mk

# constraints and taps on the placed database
early: place
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_ODB) --out $(OUT)/signoff/early

check-floorplan: place
	$(FLOORPLAN_CHECK)

# what CI runs on every landing: the function checks of release 1.0, of the release 1.1 patch
# and of the four-lane derivative, the resynchronization case of tests/resync at two and four
# lanes, beside synthesis, floorplan and global placement of 1.0 and of
# the derivative in folders of CI's own, then the early check and the floorplan rules on each
# globally placed and legalized database, side by side
CI_FLOW_BUILD = $(OUT)/ci-flow
CI_PLACED_ODB = $(CI_FLOW_BUILD)/results/asap7/walnut_llr/base/3_ci_placed.odb
ci: model-check cases-check
	$(MAKE) -j6 --no-print-directory function eco-function ci-early ci-check-floorplan \
	  four-lane-function four-lane-early four-lane-check-floorplan resync-check four-lane-resync-check

.PHONY: ci-gplace ci-early ci-check-floorplan
# The flow's stage steps must run one after the other: -j1 keeps ci's -j3 from reaching them
ci-gplace:
	$(MAKE) -j1 --no-print-directory gplace FLOW_BUILD=$(CI_FLOW_BUILD)

ci-early: ci-gplace
	$(SIGNOFF) run $(CONFIG) --early $(CI_PLACED_ODB) --out $(OUT)/signoff/early

ci-check-floorplan: ci-gplace
	CHECK_ODB=$(abspath $(CI_PLACED_ODB)) openroad -no_init -exit scripts/check_floorplan.tcl

test: ci

# The sign-off drop analysis takes the bump feed points from signoff/bump_sources.toml, a copy
# of the file that the place stage writes; this fails when the copy is stale.
bump-sources-check: place
	cmp $(FLOW_BUILD)/reports/asap7/walnut_llr/base/3_place_bump_sources.toml signoff/bump_sources.toml

# every stage to GDS, the whole sign-off run, the drop per rail, the floorplan rules on the
# final database, the netlist checks, the hand-off views and the check of the Liberty views;
# hours, so outside CI. The views are built first, since the sign-off run compares the committed
# ones with them.
# SIGNOFF_FLAGS=--record writes runs/signoff.csv from the run, and --release judges the release bars.
FINAL_ODB = $(FLOW_RESULTS)/6_final.odb
signoff: final bump-sources-check views
	status=0; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(PYTHON) scripts/ir_per_rail.py $(OUT)/signoff/walnut_llr --out $(OUT)/signoff/ir_per_rail.txt || status=1; \
	CHECK_ODB=$(abspath $(FINAL_ODB)) openroad -no_init -exit scripts/check_floorplan.tcl \
	  | tee $(OUT)/signoff/check_floorplan_final.txt; \
	test $${PIPESTATUS[0]} -eq 0 || status=1; \
	$(MAKE) netlist-checks NETLIST_ODB=$(FINAL_ODB) || status=1; \
	$(MAKE) liberty-check || status=1; \
	exit $$status

# pictures and tables of the final layout and the last whole sign-off run, for the documents;
# the Python with KLayout's module draws them
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
SIGNOFF_OUT = $(OUT)/signoff/walnut_llr
.PHONY: figures
figures:
	$(KLAYOUT_PYTHON) scripts/unit_picture.py $(FLOW_RESULTS)/6_final.def doc/figures/units.png
	$(KLAYOUT_PYTHON) scripts/drop_map.py $(SIGNOFF_OUT)/ir doc/figures
	$(KLAYOUT_PYTHON) scripts/chain_table.py $(SIGNOFF_OUT)/layout/final.v doc/scan_chains.rst

clean:
	rm -rf $(OUT)/*
