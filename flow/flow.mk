FLOW_DIR   := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
FLOW_BUILD ?= build/flow
FLOW_CORES ?= 8
FLOW_RTL   ?= rtl/walnut_llr_pkg.sv $(filter-out rtl/walnut_llr_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Outline frozen at RTL freeze: the die that 52% of the free area gives from the cell area
# measured after the scan swap of the frozen RTL (9,881.9 um2), 2:1 and snapped to the rows.
# Clearing it (make FLOORPLAN_DIE_SIZE=) sizes the die from the cell area again.
export FLOORPLAN_DIE_SIZE ?= 273.186 136.350

FLOW_RESULTS = $(FLOW_BUILD)/results/asap7/walnut_llr/base
FLOW_STAMPS  = $(FLOW_BUILD)/stamps

# The platform sets DONT_USE_CELLS with '=', so only the command line can add to it.
# DFFHQx4 has no scan twin, and without it Yosys maps every flop to DFFHQN.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
# Synthesis maps to LVT and RVT only and leaves SLVT to timing repair, which keeps SLVT
# under 28% of the cells (ABC took a third of them in SLVT).
FLOW_SYNTH_DONT_USE = $(FLOW_DONT_USE) *_ASAP7_75t_SL

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath $(FLOW_DIR)/config.mk) \
  WORK_HOME=$(abspath $(FLOW_BUILD)) \
  VERILOG_FILES="$(abspath $(FLOW_RTL))" \
  NUM_CORES=$(FLOW_CORES)

# Stage inputs
FLOW_SYNTH_INPUTS = $(FLOW_RTL) $(FLOW_DIR)/config.mk $(FLOW_DIR)/constraints/walnut_llr.sdc
FLOW_FLOORPLAN_INPUTS = $(FLOW_STAMPS)/synth $(FLOW_DIR)/config.mk \
  $(FLOW_DIR)/scripts/die_size.tcl $(FLOW_DIR)/scripts/scan_swap.tcl \
  $(FLOW_DIR)/scripts/macros.tcl $(FLOW_DIR)/scripts/pdn.tcl
FLOW_PLACE_INPUTS = $(FLOW_STAMPS)/floorplan $(FLOW_DIR)/config.mk \
  $(FLOW_DIR)/scripts/pins.tcl $(FLOW_DIR)/scripts/scan_stitch.tcl \
  $(FLOW_DIR)/scripts/regions.tcl $(FLOW_DIR)/scripts/place_repair.tcl $(FLOW_DIR)/scripts/place_report.tcl \
  $(FLOW_DIR)/scripts/ir_estimate.tcl

# A stage runs only when the hash of its inputs differs from its stamp. The hash covers the
# file names and contents, the tool versions and the settings given in the fourth argument.
define flow_stage
	@mkdir -p $(FLOW_STAMPS)
	@hash=$$( { echo '$(2)' '$(4)'; cat $(2); yosys -V; openroad -version; } 2>&1 \
	  | sha256sum | cut -d' ' -f1); \
	if [ "$$hash" = "$$(cat $(FLOW_STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "$(1): up to date"; \
	else \
	  rm -f $(FLOW_STAMPS)/$(1) && \
	  $(3) && \
	  echo $$hash > $(FLOW_STAMPS)/$(1); \
	fi
endef

.PHONY: synth floorplan place

synth:
	$(call flow_stage,synth,$(FLOW_SYNTH_INPUTS),$(ORFS) DONT_USE_CELLS="$(FLOW_SYNTH_DONT_USE)" clean_synth synth,$(FLOW_SYNTH_DONT_USE))

floorplan: synth
	$(call flow_stage,floorplan,$(FLOW_FLOORPLAN_INPUTS),$(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" clean_floorplan do-floorplan,$(FLOW_DONT_USE) $(FLOORPLAN_DIE_SIZE))

place: floorplan
	$(call flow_stage,place,$(FLOW_PLACE_INPUTS),$(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" clean_place do-place && \
	  $(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" run RUN_SCRIPT=$(abspath $(FLOW_DIR)/scripts/place_repair.tcl) RUN_LOG_NAME_STEM=3_6_place_repair && \
	  $(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" run RUN_SCRIPT=$(abspath $(FLOW_DIR)/scripts/place_report.tcl) RUN_LOG_NAME_STEM=3_7_place_report,$(FLOW_DONT_USE))

# Global placement alone, for CI
# CI's checks (the sign-off tool's early check of constraints and taps, and the floorplan and
# scan rules) need the floorplan, the scan chains and cells in their regions, not the placement
# repair, the drop estimate or a timing-driven spread: global placement here runs without the
# timing-driven and routability-driven modes (8 min 46 s of the place stage's global placement
# was timing-driven). CI builds in a folder of its own, so that it never cleans the flow's own
# placement.
# The cells are then legalized and the supplies connected, without the placement repair.
FLOW_GPLACE_SETTINGS = GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0
.PHONY: gplace
gplace: floorplan
	$(call flow_stage,gplace,$(FLOW_PLACE_INPUTS) $(FLOW_DIR)/scripts/ci_legalize.tcl,$(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" $(FLOW_GPLACE_SETTINGS) clean_place do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp && \
	  $(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" run RUN_SCRIPT=$(abspath $(FLOW_DIR)/scripts/ci_legalize.tcl) RUN_LOG_NAME_STEM=3_ci_legalize,$(FLOW_DONT_USE) $(FLOW_GPLACE_SETTINGS))

# Placed database and its floorplan check
PLACED_ODB = $(FLOW_RESULTS)/3_place.odb
FLOORPLAN_CHECK = CHECK_ODB=$(abspath $(PLACED_ODB)) openroad -no_init -exit scripts/check_floorplan.tcl
