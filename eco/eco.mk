# Release 1.1: the functional ECO on the release 1.0 layout. Included after views.mk.
#
# The patch in eco/ changes a copy of the RTL, bench and constraints. The copy is synthesized as
# the flow synthesizes the RTL, and the modules whose gates differ are brought into the 1.0
# final database, placed and routed with every other cell and wire kept.

ECO_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
ECO_PATCH = $(ECO_DIR)/release-1.1.patch
ECO_PATCHES = $(ECO_PATCH) $(ECO_DIR)/control-reset.patch
ECO_BUILD = $(OUT)/eco
ECO_SOURCE = $(ECO_BUILD)/source
ECO_SYNTH_BUILD = $(ECO_BUILD)/synth
ECO_FLOW_BUILD = $(ECO_BUILD)/flow
ECO_RESULTS = $(ECO_FLOW_BUILD)/results/asap7/walnut_llr/base
ECO_REPORTS = $(ECO_FLOW_BUILD)/reports/asap7/walnut_llr/base
ECO_STAMPS = $(ECO_FLOW_BUILD)/stamps
ECO_VIEWS_DIR = $(ECO_BUILD)/views
ECO_SDC = $(ECO_SOURCE)/flow/constraints/walnut_llr.sdc
ECO_CONFIG = signoff/walnut_llr_eco.toml
ECO_SIGNOFF_OUT = $(OUT)/signoff/walnut_llr_eco
ECO_VIEW_RUN ?= r59-eco-final

# The ECO's stages use the flow's stage steps with their own folders
ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath $(FLOW_DIR)/config.mk) \
  WORK_HOME=$(abspath $(ECO_FLOW_BUILD)) \
  NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS="$(FLOW_BACKEND_DONT_USE)"

define eco_stage
	@mkdir -p $(ECO_STAMPS)
	@hash=$$( { echo '$(2)' '$(4)'; cat $(2); yosys -V; openroad -version; } 2>&1 \
	  | sha256sum | cut -d' ' -f1); \
	if [ "$$hash" = "$$(cat $(ECO_STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "eco $(1): up to date"; \
	else \
	  rm -f $(ECO_STAMPS)/$(1) && \
	  $(3) && \
	  echo $$hash > $(ECO_STAMPS)/$(1); \
	fi
endef

.PHONY: eco-source eco-synth eco-edit eco-route eco-final eco-views eco-liberty-check \
  eco-netlist-checks eco-signoff release-1.1

# Patched copy of the sources
ECO_COPIED = rtl tb flow/constraints
eco-source:
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r --parents $(ECO_COPIED) $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || exit 1; \
	done

ECO_RTL = $(ECO_SOURCE)/rtl/walnut_llr_pkg.sv \
  $(filter-out $(ECO_SOURCE)/rtl/walnut_llr_pkg.sv,$(sort $(wildcard $(ECO_SOURCE)/rtl/*.sv)))

# Sign-off groups of the patched copy that need only sources, as CI runs them
.PHONY: eco-function
eco-function: eco-source
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out $(OUT)/signoff/eco-function

# Synthesis of the patched RTL with the flow's settings, in a folder of its own
eco-synth: eco-source
	$(MAKE) --no-print-directory synth FLOW_BUILD=$(ECO_SYNTH_BUILD) FLOW_RTL="$(ECO_RTL)"

# Changed modules, their gates brought in and placed, and the incremental global route
# The stitcher's chain lengths of the 1.0 placement, which the ECO writes again with its new flops
FLOW_STITCH_LOG = $(FLOW_BUILD)/logs/asap7/walnut_llr/base/3_1_place_gp_skip_io.log
ECO_EDIT_INPUTS = $(FLOW_STAMPS)/final $(ECO_SYNTH_BUILD)/stamps/synth $(ECO_DIR)/netlist_diff.py \
  $(ECO_DIR)/functional_eco.tcl $(ECO_DIR)/eco_wires.tcl
eco-edit: final eco-synth
	$(call eco_stage,edit,$(ECO_EDIT_INPUTS),mkdir -p $(ECO_RESULTS) && \
	  cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/5_eco_0_start.odb && \
	  cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_eco_0_start.sdc && \
	  python3 $(ECO_DIR)/netlist_diff.py $(FLOW_RESULTS)/1_2_yosys.v \
	    $(ECO_SYNTH_BUILD)/results/asap7/walnut_llr/base/1_2_yosys.v --out $(ECO_RESULTS)/eco_diff.tcl && \
	  $(ECO_ORFS) run RUN_SCRIPT=$(abspath $(ECO_DIR)/functional_eco.tcl) \
	    ECO_DIFF=$(abspath $(ECO_RESULTS)/eco_diff.tcl) ECO_WIRES=$(ECO_WIRES) ECO_STITCH_LOG=$(abspath $(FLOW_STITCH_LOG)) \
	    RUN_LOG_NAME_STEM=5_eco_1_edit,$(FLOW_BACKEND_DONT_USE))

# Detailed route of the changed nets with every other net held (eco_route_prep.tcl,
# eco_route_scratch.tcl, eco_route.tcl), fill, and the flow's threshold-swap rounds
# (flow/scripts/eco.tcl), one corner a session, since the new routes move the slack a little.
# ECO_ROUTE=all routes every net again from its guides instead (eco_route_all.tcl), the fallback
# that r55 took.
ECO_ROUTE ?= held
ECO_WIRES = $(abspath $(ECO_DIR)/eco_wires.tcl)
ifeq ($(ECO_ROUTE),all)
ECO_ROUTE_SCRIPTS = $(ECO_DIR)/eco_route_all.tcl
define eco_route_steps
$(ECO_ORFS) run RUN_SCRIPT=$(abspath $(ECO_DIR)/eco_route_all.tcl) RUN_LOG_NAME_STEM=5_eco_2_route
endef
else ifeq ($(ECO_ROUTE),held)
ECO_ROUTE_SCRIPTS = $(ECO_DIR)/eco_route_prep.tcl $(ECO_DIR)/eco_route_scratch.tcl \
  $(ECO_DIR)/eco_route.tcl $(ECO_DIR)/eco_route_check.tcl $(ECO_DIR)/eco_wires.tcl
# Rounds of the scratch route, the copy and the route check: a round whose check finds new
# markers gives the next scratch route blockages at them (eco_route_check.tcl)
ECO_ROUTE_ROUNDS ?= 4
ECO_CHECK = $(ECO_ORFS) run RUN_SCRIPT=$(abspath $(ECO_DIR)/eco_route_check.tcl) \
  ECO_CHECK_BEFORE=$(abspath $(ECO_RESULTS))/5_eco_2_markers_before.txt
define eco_route_steps
( set -e; \
  $(ECO_ORFS) run RUN_SCRIPT=$(abspath $(ECO_DIR)/eco_route_prep.tcl) RUN_LOG_NAME_STEM=5_eco_2_prep; \
  rm -f $(ECO_RESULTS)/5_eco_2_blockages.txt $(ECO_RESULTS)/5_eco_2_route.odb; \
  $(ECO_ORFS) run RUN_SCRIPT=$(abspath $(ECO_DIR)/eco_route_check.tcl) \
    ECO_CHECK_ODB=$(abspath $(ECO_RESULTS))/5_eco_0_start.odb \
    ECO_CHECK_OUT=$(abspath $(ECO_RESULTS))/5_eco_2_markers_before.txt RUN_LOG_NAME_STEM=5_eco_2_check_before; \
  round=0; new=1; \
  while [ $$new -gt 0 ] && [ $$round -lt $(ECO_ROUTE_ROUNDS) ]; do \
    round=$$((round + 1)); \
    $(ECO_ORFS) run RUN_SCRIPT=$(abspath $(ECO_DIR)/eco_route_scratch.tcl) ECO_WIRES=$(ECO_WIRES) \
      RUN_LOG_NAME_STEM=5_eco_2_scratch_$$round; \
    $(ECO_ORFS) run RUN_SCRIPT=$(abspath $(ECO_DIR)/eco_route.tcl) ECO_WIRES=$(ECO_WIRES) \
      RUN_LOG_NAME_STEM=5_eco_2_route_$$round; \
    $(ECO_CHECK) ECO_CHECK_ODB=$(abspath $(ECO_RESULTS))/5_eco_2_route.odb \
      ECO_CHECK_OUT=$(abspath $(ECO_RESULTS))/5_eco_2_markers_after_$$round.txt RUN_LOG_NAME_STEM=5_eco_2_check_$$round; \
    new=$$(wc -l < $(ECO_RESULTS)/5_eco_2_new_markers.txt); \
    echo "eco route round $$round: $$new new router-check markers"; \
  done; \
  if [ $$new -gt 0 ]; then echo "eco route: new markers after $$round rounds"; rm -f $(ECO_RESULTS)/5_eco_2_route.odb; exit 1; fi )
endef
else
$(error ECO_ROUTE is held or all)
endif
define eco_swaps
$(ECO_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco.tcl CORNERS=slow ECO_CORNER=slow \
    ECO_IN=5_eco_2_route.odb ECO_OUT=5_eco_3_slow.odb RUN_LOG_NAME_STEM=5_eco_3_slow && \
  $(ECO_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco.tcl CORNERS=fast ECO_CORNER=fast \
    ECO_IN=5_eco_3_slow.odb ECO_OUT=5_eco_3_fast.odb RUN_LOG_NAME_STEM=5_eco_3_fast && \
  $(ECO_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco.tcl CORNERS=slow ECO_CORNER=check \
    ECO_IN=5_eco_3_fast.odb ECO_OUT=5_route.odb RUN_LOG_NAME_STEM=5_eco_3_check
endef

eco-route: eco-edit
	$(call eco_stage,route,$(ECO_STAMPS)/edit $(ECO_ROUTE_SCRIPTS) $(FLOW_DIR)/scripts/eco.tcl,$(eco_route_steps) && \
	  cp $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc && \
	  $(call eco_swaps),$(FLOW_BACKEND_DONT_USE) $(ECO_ROUTE) $(ECO_ROUTE_ROUNDS))

# Final report, GDS and the one-corner reports, as in the flow's final stage
eco-final: eco-route
	$(call eco_stage,final,$(ECO_STAMPS)/route $(FLOW_FINAL_INPUTS),$(ECO_ORFS) $(FLOW_FINAL_SETTINGS) \
	  clean_finish do-finish do-gds && \
	  $(ECO_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/corner_report.tcl CORNER_REPORT_STAGE=6_final \
	    CORNERS=slow RUN_LOG_NAME_STEM=6_final_slow && \
	  $(ECO_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/corner_report.tcl CORNER_REPORT_STAGE=6_final \
	    CORNERS=fast RUN_LOG_NAME_STEM=6_final_fast,$(FLOW_BACKEND_DONT_USE) $(FLOW_FINAL_SETTINGS))

# Hand-off views of the ECO layout, in a folder of their own
ECO_VIEW = $(ECO_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/views.tcl \
  VIEWS_DIR=$(abspath $(ECO_VIEWS_DIR)) VIEW_RUN="$(ECO_VIEW_RUN)" FLOW_SDC_FILE=$(abspath $(ECO_SDC))
define eco_view
$(ECO_VIEW) VIEW_KIND=$(1) CORNERS=$(2) RUN_LOG_NAME_STEM=views_$(1)_$(2)
endef
define eco_sdc_view
$(ECO_VIEW) VIEW_KIND=sdc CORNERS=slow SIGNOFF_MODE=$(1) RUN_LOG_NAME_STEM=views_sdc_$(1)
endef

eco-views: eco-final
	$(call eco_stage,views,$(ECO_STAMPS)/final $(FLOW_DIR)/scripts/views.tcl $(ECO_SDC),mkdir -p $(ECO_VIEWS_DIR) && \
	  cp $(ECO_RESULTS)/6_final.gds $(ECO_VIEWS_DIR)/walnut_llr.gds && \
	  $(call eco_view,spef,slow) && $(call eco_view,spef,fast) && \
	  $(call eco_view,liberty,slow) && $(call eco_view,liberty,fast) && \
	  $(call eco_view,lef,slow) && $(call eco_view,netlist,slow) && \
	  $(call eco_sdc_view,func) && $(call eco_sdc_view,mbist) && \
	  $(call eco_sdc_view,shift) && $(call eco_sdc_view,capture),$(abspath $(ECO_VIEWS_DIR)) $(ECO_VIEW_RUN))

define eco_liberty_check
$(ECO_ORFS) run RUN_SCRIPT=$(abspath scripts/liberty_check.tcl) CORNERS=$(1) \
    VIEWS_DIR=$(abspath $(ECO_VIEWS_DIR)) LIBERTY_VIEW=$(abspath $(ECO_VIEWS_DIR))/walnut_llr_$(2).lib \
    LIBERTY_EARLY_VIEW=$(abspath $(ECO_VIEWS_DIR))/walnut_llr_$(2)_early.lib \
    LIBERTY_CHECK_DIR=$(abspath $(ECO_REPORTS))/liberty_check_$(2) \
    FLOW_SDC_FILE=$(abspath $(ECO_SDC)) RUN_LOG_NAME_STEM=liberty_check_$(2)
endef

eco-liberty-check: eco-views
	status=0; \
	$(call eco_liberty_check,slow,SS) || status=1; \
	$(call eco_liberty_check,fast,FF) || status=1; \
	exit $$status

eco-netlist-checks: eco-final
	$(MAKE) --no-print-directory netlist-checks NETLIST_ODB=$(ECO_RESULTS)/6_final.odb \
	  NETLIST_CHECKS_DIR=$(ECO_BUILD)/netlist_checks \
	  NETLIST_STITCH_LOG=$(ECO_FLOW_BUILD)/logs/asap7/walnut_llr/base/5_eco_1_edit.log

# The ECO's sign-off run and the project's own checks on the ECO layout
eco-signoff: eco-views eco-source
	status=0; \
	$(SIGNOFF) run $(ECO_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(PYTHON) scripts/ir_per_rail.py $(ECO_SIGNOFF_OUT) --out $(OUT)/signoff/ir_per_rail_eco.txt || status=1; \
	CHECK_ODB=$(abspath $(ECO_RESULTS)/6_final.odb) openroad -no_init -exit scripts/check_floorplan.tcl \
	  | tee $(OUT)/signoff/check_floorplan_eco.txt; \
	test $${PIPESTATUS[0]} -eq 0 || status=1; \
	$(MAKE) --no-print-directory eco-netlist-checks || status=1; \
	$(MAKE) --no-print-directory eco-liberty-check || status=1; \
	exit $$status

# Release 1.1 from a clean checkout: the 1.0 layout and every check of make signoff on it, then
# the ECO and its sign-off run with the project's own checks on the ECO layout
release-1.1:
	$(MAKE) --no-print-directory signoff
	$(MAKE) --no-print-directory eco-signoff

# The scan chain table of the ECO netlist, from the ECO's last sign-off run, and the picture of
# the ECO's region from the 1.0 and the ECO's final DEF
.PHONY: eco-figures
eco-figures:
	$(PYTHON) scripts/chain_table.py $(ECO_SIGNOFF_OUT)/layout/final.v doc/scan_chains_1.1.rst
	$(KLAYOUT_PYTHON) scripts/eco_picture.py $(FLOW_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.def \
	  doc/figures/eco_1.1.png
