# Scan shift and four-state reset simulations of a walnut_llr netlist

NETLIST_CHECKS_DIR ?= build/netlist_checks
NETLIST_RESULTS ?= build/flow/results/asap7/walnut_llr/base

# The routed database is taken once it exists. NETLIST may also name a written netlist
# (the flow's 6_final.v), which is then used as it is.
NETLIST_ODB ?= $(lastword $(wildcard $(NETLIST_RESULTS)/3_place.odb $(NETLIST_RESULTS)/6_final.odb))
NETLIST ?= $(NETLIST_CHECKS_DIR)/walnut_llr.v

# The stitcher's chain lengths in the log of the same run, when there is one
NETLIST_ORIGIN = $(if $(filter $(NETLIST_CHECKS_DIR)/walnut_llr.v,$(NETLIST)),$(NETLIST_ODB),$(NETLIST))
NETLIST_STITCH_LOG ?= $(wildcard $(subst /results/,/logs/,$(dir $(NETLIST_ORIGIN)))3_1_place_gp_skip_io.log)

NETLIST_CELL_SOURCES = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v) \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v
NETLIST_CELLS = $(NETLIST_CHECKS_DIR)/cells
NETLIST_SOURCES = $(NETLIST) macros/fakeram_256x128.v macros/fakeram_256x64.v macros/fakeregfile_128x64.v \
  $(NETLIST_CELLS)/*.v

.PHONY: netlist-checks gate-netlist scan-shift four-state sinr-latency

netlist-checks: scan-shift four-state sinr-latency

# netlist without taps and fill
gate-netlist:
	@mkdir -p $(NETLIST_CHECKS_DIR)
ifeq ($(NETLIST),$(NETLIST_CHECKS_DIR)/walnut_llr.v)
	@test -n "$(NETLIST_ODB)" || { echo "no database: set NETLIST_ODB or NETLIST"; exit 1; }
	printf '%s\n' 'read_db $(NETLIST_ODB)' \
	  'write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $(NETLIST)' > $(NETLIST_CHECKS_DIR)/write_netlist.tcl
	openroad -no_init -no_splash -threads 1 -exit $(NETLIST_CHECKS_DIR)/write_netlist.tcl
endif

# The platform's models exist in RVT only, so the LVT and SLVT cells are renamed copies.
# Flops get 10 ps from clock to output, because with zero delay a flop behind a clock gate
# or a clock buffer would take its neighbour's new value. The ifnone paths are dropped since
# Icarus rejects them on an edge and ignores every path delay anyway.
$(NETLIST_CELLS)/.done: $(NETLIST_CELL_SOURCES)
	@mkdir -p $(NETLIST_CELLS)
	for flavour in R L SL; do \
	  for source in $(NETLIST_CELL_SOURCES); do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" \
	      -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #0.01 (\2, /' \
	      -e '/^\s*ifnone/d' \
	      $$source > $(NETLIST_CELLS)/$$(basename $$source .v)_$$flavour.v || exit 1; \
	  done; \
	done
	touch $@

# Chain lengths and polarity come from the netlist, then every chain shifts a random pattern.
scan-shift: gate-netlist $(NETLIST_CELLS)/.done
	python3 scripts/scan_shift/trace_chains.py $(NETLIST) $(NETLIST_CHECKS_DIR)/scan_chains.txt \
	  $(if $(NETLIST_STITCH_LOG),--stitch-log $(NETLIST_STITCH_LOG))
	iverilog -o $(NETLIST_CHECKS_DIR)/scan_shift.vvp -s scan_shift_tb \
	  scripts/scan_shift/scan_shift_tb.v $(NETLIST_SOURCES)
	vvp -n -l $(NETLIST_CHECKS_DIR)/scan_shift.log $(NETLIST_CHECKS_DIR)/scan_shift.vvp \
	  +chains=$(NETLIST_CHECKS_DIR)/scan_chains.txt

four-state: gate-netlist $(NETLIST_CELLS)/.done
	iverilog -o $(NETLIST_CHECKS_DIR)/four_state.vvp -s four_state_sim_tb \
	  scripts/four_state_sim_tb.v $(NETLIST_SOURCES)
	vvp -n -l $(NETLIST_CHECKS_DIR)/four_state.log $(NETLIST_CHECKS_DIR)/four_state.vvp

sinr-latency: gate-netlist $(NETLIST_CELLS)/.done
	iverilog -o $(NETLIST_CHECKS_DIR)/sinr_latency.vvp -s sinr_latency_tb \
	  scripts/sinr_latency_tb.v $(NETLIST_SOURCES)
	vvp -n -l $(NETLIST_CHECKS_DIR)/sinr_latency.log $(NETLIST_CHECKS_DIR)/sinr_latency.vvp
