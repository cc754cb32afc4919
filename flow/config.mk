FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR := $(abspath $(FLOW_DIR)/..)

# Design
export DESIGN_NAME     = walnut_llr
export DESIGN_NICKNAME = walnut_llr
export PLATFORM        = asap7

export VERILOG_FILES ?= $(REPO_DIR)/rtl/walnut_llr_pkg.sv \
                        $(filter-out %/walnut_llr_pkg.sv,$(sort $(wildcard $(REPO_DIR)/rtl/*.sv)))
export SDC_FILE      = $(FLOW_DIR)/constraints/walnut_llr.sdc

# Macros, black boxes in synthesis
MACROS = fakeram_256x128 fakeram_256x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# Libraries and corners
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export NUM_CORES           = 8
export SKIP_REPORT_METRICS = 1

# Synthesis
export SYNTH_HDL_FRONTEND   = slang
export SYNTH_ARGS           = -noabc
export ADDER_MAP_FILE      :=
export ABC_CLOCK_PERIOD_IN_PS = 889
# Each module is mapped by ABC on its own. Flat mapping left a ripple carry in the lane's
# product sum and placed at -230 ps; kept hierarchy placed at -89 ps with the same RTL.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Floorplan
# The die is derived from the cell area after the scan swap at FLOORPLAN_CELL_UTILIZATION of
# the free area, unless FLOORPLAN_DIE_SIZE (width and height in um) fixes it.
export FLOORPLAN_CELL_UTILIZATION = 0.52
export FLOORPLAN_DIE_SIZE        ?=
export FLOORPLAN_CORE_SPACE      = 1.08
export FLOORPLAN_KEEPOUT         = 30
export FLOORPLAN_HALO            = 2
# Channel widths from the west (one width for all, or one per position). An outer channel
# narrower than 18 um leaves rows under the 14 um minimum between the 2 um halos: 16.0, 20.6, 20.2
# and 16.0 um left 12 um there (r78-final, 654 short rows).
export FLOORPLAN_LANE_CHANNEL    = 18.2
# Soft placement blockages down the middle of the channels, in um by position from the west.
# Global placement keeps logic out of them, and fills the rest of a channel no more densely than
# before. The placer draws the ingress, the SINR unit and the sequencer into channel 1, and the
# tree and the hold buffers at the weight macros' pins add about ten points there: channel 1 stood
# at 55.9% after placement and 66.1% on the final database of r77. A wider channel alone took more
# logic at the same density (r78-place: 56.2% of 20.6 um); with a 4 um strip, 43.1% after
# placement and 49.2% on the final database (r78).
export FLOORPLAN_CHANNEL_STRIP   = 0 4 0 0
# Weight layers from west to east. At LANES = 2 lane k takes layers k and k + 2, so those
# layers' channels stand side by side.
export FLOORPLAN_LAYER_ORDER     = 0 2 1 3
export FLOORPLAN_NORTH_BAND      = 4.32
export FLOORPLAN_MIN_ROW_WIDTH   = 14
export FLOORPLAN_BUMP_PITCH      = 50
export FLOORPLAN_BUMP_PAD        = 16
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/scripts/die_size.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macros.tcl
export MACRO_PLACE_HALO    = $(FLOORPLAN_HALO) $(FLOORPLAN_HALO)
export MACRO_ROWS_HALO_X   = $(FLOORPLAN_HALO)
export MACRO_ROWS_HALO_Y   = $(FLOORPLAN_HALO)
export PDN_TCL             = $(FLOW_DIR)/scripts/pdn.tcl

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/pins.tcl
export PLACE_DENSITY       = 0.62
export GPL_TIMING_DRIVEN   = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export HOLD_SLACK_MARGIN = 10
