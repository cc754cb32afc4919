# Four-lane derivative: release 1.1 with LANES = 4 on an outline of its own. Included after
# eco.mk.
#
# The derivative is a patched copy of the sources and the flow (rtl, tb, flow, scripts, macros
# and the make files), built by the copy's own make targets in folders under build/four_lane.
# Every file of releases 1.0 and 1.1 stays as it is.

FOUR_LANE_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
FOUR_LANE_BUILD = $(OUT)/four_lane
FOUR_LANE_SOURCE = $(FOUR_LANE_BUILD)/source
FOUR_LANE_PATCHES = $(ECO_PATCHES) $(FOUR_LANE_DIR)/lanes.patch $(FOUR_LANE_DIR)/floorplan.patch \
  $(FOUR_LANE_DIR)/clock.patch $(FOUR_LANE_DIR)/grt-hold-off.patch $(FOUR_LANE_DIR)/route.patch \
  $(FOUR_LANE_DIR)/views-through.patch $(FOUR_LANE_DIR)/rail-ends.patch
FOUR_LANE_COPIED = Makefile rtl tb flow scripts macros eco four_lane two_lane
FOUR_LANE_CONFIG = signoff/walnut_llr_4lane.toml
FOUR_LANE_SIGNOFF_OUT = $(OUT)/signoff/walnut_llr_4lane
FOUR_LANE_VIEW_RUN ?= r93-final
# One thread count for every run of the derivative, since only then do runs repeat exactly. At 10
# threads the detailed route peaked at 38.7 GB (r64), and a CI run adds 7.8 GB, so 8 threads
# leave room for CI beside the route in 48 GB.
FOUR_LANE_CORES := 8

# The copy's make, with its build folders outside the copy, so that a new copy keeps them.
# The outline that flow.mk exports for 1.0 must not reach the copy, whose flow.mk sets its own.
FOUR_LANE_ABS = $(abspath $(FOUR_LANE_BUILD))
FOUR_LANE_MAKE = env -u FLOORPLAN_DIE_SIZE $(MAKE) --no-print-directory -C $(FOUR_LANE_SOURCE) \
  OUT=$(FOUR_LANE_ABS) FLOW_CORES=$(FOUR_LANE_CORES) \
  VIEWS_DIR=$(FOUR_LANE_ABS)/views VIEW_RUN="$(FOUR_LANE_VIEW_RUN)" \
  NETLIST_CHECKS_DIR=$(FOUR_LANE_ABS)/netlist_checks
FOUR_LANE_FLOW = $(FOUR_LANE_MAKE) FLOW_BUILD=$(FOUR_LANE_ABS)/flow \
  NETLIST_RESULTS=$(FOUR_LANE_ABS)/flow/results/asap7/walnut_llr/base
FOUR_LANE_RESULTS = $(FOUR_LANE_BUILD)/flow/results/asap7/walnut_llr/base
FOUR_LANE_REPORTS = $(FOUR_LANE_BUILD)/flow/reports/asap7/walnut_llr/base

.PHONY: release-2.2 four-lane-source four-lane-function four-lane-synth four-lane-place four-lane-grt four-lane-final \
  four-lane-views four-lane-early four-lane-check-floorplan four-lane-signoff four-lane-figures

# Patched copy: release 1.1, then four lanes, then the outline. The copy is made aside and
# synchronized by content, so that files of a flow run in progress are replaced only if they
# change.
four-lane-source:
	rm -rf $(FOUR_LANE_SOURCE).new
	mkdir -p $(FOUR_LANE_SOURCE).new $(FOUR_LANE_SOURCE)
	cp -r $(FOUR_LANE_COPIED) $(FOUR_LANE_SOURCE).new/
	for patch in $(FOUR_LANE_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -s -d $(FOUR_LANE_SOURCE).new < $$patch || exit 1; \
	done
	rsync -rlc --delete $(FOUR_LANE_SOURCE).new/ $(FOUR_LANE_SOURCE)/
	rm -rf $(FOUR_LANE_SOURCE).new

# Sign-off groups that need only sources
four-lane-function: four-lane-source
	$(SIGNOFF) run $(FOUR_LANE_CONFIG) --only lock,design,bench,coverage,mutants --out $(OUT)/signoff/four-lane-function

four-lane-synth: four-lane-source
	$(FOUR_LANE_FLOW) synth

four-lane-place: four-lane-source
	$(FOUR_LANE_FLOW) place

four-lane-grt: four-lane-source
	$(FOUR_LANE_FLOW) grt

four-lane-final: four-lane-source
	$(FOUR_LANE_FLOW) final

four-lane-views: four-lane-source
	$(FOUR_LANE_FLOW) views

# CI: synthesis, floorplan and global placement in a folder of CI's own, then the early check
# and the floorplan rules on that database
FOUR_LANE_CI_FLOW = $(FOUR_LANE_BUILD)/ci-flow
FOUR_LANE_CI_ODB = $(FOUR_LANE_CI_FLOW)/results/asap7/walnut_llr/base/3_ci_placed.odb
.PHONY: four-lane-ci-gplace
four-lane-ci-gplace: four-lane-source
	$(FOUR_LANE_MAKE) -j1 FLOW_BUILD=$(abspath $(FOUR_LANE_CI_FLOW)) gplace

four-lane-early: four-lane-ci-gplace
	$(SIGNOFF) run $(FOUR_LANE_CONFIG) --early $(FOUR_LANE_CI_ODB) --out $(OUT)/signoff/four-lane-early

four-lane-check-floorplan: four-lane-ci-gplace
	cd $(FOUR_LANE_SOURCE) && CHECK_ODB=$(abspath $(FOUR_LANE_CI_ODB)) openroad -no_init -exit scripts/check_floorplan.tcl

# From RTL to GDS, the views, the sign-off run and the project's own checks on the final
# database: the drop per rail, the floorplan rules, the scan shift, four-state and SINR latency
# simulations of the final netlist, and the check of the Liberty views. The bump feed points of
# the sign-off configuration must equal those that the place stage wrote.
FOUR_LANE_FINAL_ODB = $(abspath $(FOUR_LANE_RESULTS))/6_final.odb

# Settling time of the control reset's sample flop at SS, on the final database and its SPEF
.PHONY: four-lane-reset-sample
four-lane-reset-sample:
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath $(FOUR_LANE_SOURCE))/flow/config.mk \
	  WORK_HOME=$(FOUR_LANE_ABS)/reset_sample NUM_CORES=2 CORNERS=slow run \
	  RUN_SCRIPT=$(abspath scripts/reset_sample_settling.tcl) RUN_LOG_NAME_STEM=reset_sample_settling \
	  CHECK_ODB=$(FOUR_LANE_FINAL_ODB) CHECK_SPEF=$(abspath $(FOUR_LANE_RESULTS))/6_final.spef \
	  CHECK_SDC=$(abspath $(FOUR_LANE_SOURCE))/flow/constraints/walnut_llr.sdc
four-lane-signoff: four-lane-source
	$(FOUR_LANE_FLOW) final views
	cmp $(FOUR_LANE_REPORTS)/3_place_bump_sources.toml signoff/bump_sources_4lane.toml
	status=0; \
	$(SIGNOFF) run $(FOUR_LANE_CONFIG) $(SIGNOFF_FLAGS) --out $(FOUR_LANE_SIGNOFF_OUT) || status=1; \
	$(PYTHON) scripts/ir_per_rail.py $(FOUR_LANE_SIGNOFF_OUT) --out $(FOUR_LANE_BUILD)/ir_per_rail.txt || status=1; \
	(cd $(FOUR_LANE_SOURCE) && CHECK_ODB=$(FOUR_LANE_FINAL_ODB) openroad -no_init -exit scripts/check_floorplan.tcl) \
	  | tee $(FOUR_LANE_BUILD)/check_floorplan_final.txt; \
	test $${PIPESTATUS[0]} -eq 0 || status=1; \
	$(FOUR_LANE_FLOW) netlist-checks NETLIST_ODB=$(FOUR_LANE_FINAL_ODB) || status=1; \
	$(FOUR_LANE_FLOW) liberty-check || status=1; \
	$(MAKE) --no-print-directory four-lane-reset-sample || status=1; \
	exit $$status

# Pictures and tables of the final layout and the last whole sign-off run, for the documents
FOUR_LANE_FIGURES = doc/figures/four_lane
four-lane-figures:
	mkdir -p $(FOUR_LANE_FIGURES)
	$(KLAYOUT_PYTHON) scripts/unit_picture.py $(FOUR_LANE_RESULTS)/6_final.def $(FOUR_LANE_FIGURES)/units.png
	$(KLAYOUT_PYTHON) scripts/drop_map.py $(FOUR_LANE_SIGNOFF_OUT)/ir $(FOUR_LANE_FIGURES)
	$(KLAYOUT_PYTHON) scripts/chain_table.py $(FOUR_LANE_SIGNOFF_OUT)/layout/final.v doc/scan_chains_4lane.rst

# Worst slack of each interface's port paths and of the sample broadcast at SS and FF, mode func,
# with the sign-off run's parasitics
.PHONY: four-lane-port-paths
define four_lane_port_paths
$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath $(FOUR_LANE_SOURCE))/flow/config.mk \
  WORK_HOME=$(FOUR_LANE_ABS)/port_paths NUM_CORES=2 CORNERS=$(1) run \
  RUN_SCRIPT=$(abspath scripts/port_paths.tcl) RUN_LOG_NAME_STEM=port_paths_$(2) \
  CHECK_ODB=$(FOUR_LANE_FINAL_ODB) CHECK_SPEF=$(abspath $(FOUR_LANE_SIGNOFF_OUT))/parasitics/$(2).spef \
  CHECK_SDC=$(abspath $(FOUR_LANE_SOURCE))/flow/constraints/walnut_llr.sdc \
  CHECK_REPORT=$(FOUR_LANE_ABS)/port_paths_$(2).txt
endef
four-lane-port-paths:
	$(call four_lane_port_paths,slow,SS) && $(call four_lane_port_paths,fast,FF)

# Release 2.2: the derivative from RTL to GDS, its views, the sign-off run under the release bars,
# every own check and the pictures. Releases 2.0 and 2.1 are rebuilt by make release-2.0 and
# make release-2.1 at their own commits.
release-2.2:
	status=0; \
	$(MAKE) --no-print-directory four-lane-signoff SIGNOFF_FLAGS=--release || status=1; \
	$(MAKE) --no-print-directory four-lane-port-paths || status=1; \
	$(MAKE) --no-print-directory four-lane-figures || status=1; \
	exit $$status
