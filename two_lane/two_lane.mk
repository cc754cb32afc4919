# Two-lane release 1.2: release 1.1 with the stream mend and the control reset's timing, from RTL
# to GDS with the 1.0 flow and outline. Included after four_lane.mk.
#
# A patched copy of the sources and the flow, built by the copy's own make targets in folders
# under build/two_lane. The 1.0 and 1.1 layouts stay as they are.

TWO_LANE_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
TWO_LANE_BUILD = $(OUT)/two_lane
TWO_LANE_SOURCE = $(TWO_LANE_BUILD)/source
TWO_LANE_COPIED = Makefile rtl tb flow scripts macros eco four_lane two_lane
# The release 1.1 patch, the control reset's timing, the derivative's Liberty views (every output
# arc measured at the port, the five combinational arcs from ctl_rst_n included), and the ECO
# stage without the 1.0 flow's clock rounds (two_lane/eco-rounds.patch). The channels' widths and
# the soft strip down channel 1, and the delay cells in front of the endpoint pins under the hold
# margin after global route, come with the 1.0 flow. two_lane/hold-buffers.patch, the same cells
# on the routed database, is kept out of the build: its routing did not converge on r80
# (runs/stream-mend.rst); it applies at commit 065e5a8.
TWO_LANE_PATCHES = $(ECO_PATCHES) $(FOUR_LANE_DIR)/views-through.patch \
  $(TWO_LANE_DIR)/eco-rounds.patch
TWO_LANE_CONFIG = signoff/walnut_llr_v1_2.toml
TWO_LANE_SIGNOFF_OUT = $(OUT)/signoff/walnut_llr_v1_2
TWO_LANE_VIEW_RUN ?= r92-final
# Pinned, so that runs repeat exactly
TWO_LANE_CORES := 8

TWO_LANE_ABS = $(abspath $(TWO_LANE_BUILD))
TWO_LANE_MAKE = $(MAKE) --no-print-directory -C $(TWO_LANE_SOURCE) \
  OUT=$(TWO_LANE_ABS) FLOW_CORES=$(TWO_LANE_CORES) \
  VIEWS_DIR=$(TWO_LANE_ABS)/views VIEW_RUN="$(TWO_LANE_VIEW_RUN)" \
  NETLIST_CHECKS_DIR=$(TWO_LANE_ABS)/netlist_checks
TWO_LANE_FLOW = $(TWO_LANE_MAKE) FLOW_BUILD=$(TWO_LANE_ABS)/flow \
  NETLIST_RESULTS=$(TWO_LANE_ABS)/flow/results/asap7/walnut_llr/base
TWO_LANE_RESULTS = $(TWO_LANE_BUILD)/flow/results/asap7/walnut_llr/base
TWO_LANE_REPORTS = $(TWO_LANE_BUILD)/flow/reports/asap7/walnut_llr/base
TWO_LANE_FINAL_ODB = $(abspath $(TWO_LANE_RESULTS))/6_final.odb

.PHONY: release-1.4 two-lane-source two-lane-function two-lane-place two-lane-grt two-lane-final \
  two-lane-views two-lane-signoff

# Patched copy, made aside and synchronized by content
two-lane-source:
	rm -rf $(TWO_LANE_SOURCE).new
	mkdir -p $(TWO_LANE_SOURCE).new $(TWO_LANE_SOURCE)
	cp -r $(TWO_LANE_COPIED) $(TWO_LANE_SOURCE).new/
	for patch in $(TWO_LANE_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -s -d $(TWO_LANE_SOURCE).new < $$patch || exit 1; \
	done
	rsync -rlc --delete $(TWO_LANE_SOURCE).new/ $(TWO_LANE_SOURCE)/
	rm -rf $(TWO_LANE_SOURCE).new

two-lane-function: two-lane-source
	$(SIGNOFF) run $(TWO_LANE_CONFIG) --only lock,design,bench,coverage,mutants --out $(OUT)/signoff/two-lane-function

two-lane-place: two-lane-source
	$(TWO_LANE_FLOW) place

two-lane-grt: two-lane-source
	$(TWO_LANE_FLOW) grt

two-lane-final: two-lane-source
	$(TWO_LANE_FLOW) final

two-lane-views: two-lane-source
	$(TWO_LANE_FLOW) views

# From RTL to GDS, the views, the sign-off run and the project's own checks on the final
# database, as for 1.0
two-lane-signoff: two-lane-source
	$(TWO_LANE_FLOW) final views
	cmp $(TWO_LANE_REPORTS)/3_place_bump_sources.toml signoff/bump_sources.toml
	status=0; \
	$(SIGNOFF) run $(TWO_LANE_CONFIG) $(SIGNOFF_FLAGS) --out $(TWO_LANE_SIGNOFF_OUT) || status=1; \
	$(PYTHON) scripts/ir_per_rail.py $(TWO_LANE_SIGNOFF_OUT) --out $(TWO_LANE_BUILD)/ir_per_rail.txt || status=1; \
	(cd $(TWO_LANE_SOURCE) && CHECK_ODB=$(TWO_LANE_FINAL_ODB) openroad -no_init -exit scripts/check_floorplan.tcl) \
	  | tee $(TWO_LANE_BUILD)/check_floorplan_final.txt; \
	test $${PIPESTATUS[0]} -eq 0 || status=1; \
	$(TWO_LANE_FLOW) netlist-checks NETLIST_ODB=$(TWO_LANE_FINAL_ODB) || status=1; \
	$(TWO_LANE_FLOW) liberty-check || status=1; \
	exit $$status

# Release 1.3: the two-lane slice from RTL to GDS, its views and the sign-off run under the
# release bars. Release 1.2 is rebuilt by make release-1.2 at its own commit.
release-1.4:
	$(MAKE) --no-print-directory two-lane-signoff SIGNOFF_FLAGS=--release

# Pictures of the two-lane layout: cells by unit from the final DEF, and the sign-off run's
# drop maps
TWO_LANE_FIGURES = doc/figures/two_lane
.PHONY: two-lane-figures
two-lane-figures:
	mkdir -p $(TWO_LANE_FIGURES)
	$(KLAYOUT_PYTHON) scripts/unit_picture.py $(TWO_LANE_RESULTS)/6_final.def $(TWO_LANE_FIGURES)/units.png
	$(KLAYOUT_PYTHON) scripts/drop_map.py $(TWO_LANE_SIGNOFF_OUT)/ir $(TWO_LANE_FIGURES)
