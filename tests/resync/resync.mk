# Resynchronization on a reused slot number, with a core reset and with an MBIST run second

RESYNC_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
RESYNC_BUILD ?= $(OUT)/resync
RESYNC_RTL ?= rtl
RESYNC_JOBS ?= 2
RESYNC_SEED ?= 1

RESYNC_SOURCES = macros/fakeram_256x128.v macros/fakeram_256x64.v macros/fakeregfile_128x64.v \
  $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_*.v) \
  $(RESYNC_RTL)/walnut_llr_pkg.sv \
  $(filter-out $(RESYNC_RTL)/walnut_llr_pkg.sv,$(sort $(wildcard $(RESYNC_RTL)/*.sv))) \
  tb/walnut_llr_reference.sv $(RESYNC_DIR)/resync_tb.sv

.PHONY: resync-check
resync-check:
	@mkdir -p $(RESYNC_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-SPECIFYIGN \
	  -Wno-TIMESCALEMOD --x-initial unique --x-assign unique -j $(RESYNC_JOBS) \
	  --top-module resync_tb -o resync_tb --Mdir $(RESYNC_BUILD)/obj $(RESYNC_SOURCES) > $(RESYNC_BUILD)/build.log
	@status=0; \
	for second in core mbist; do \
	  $(RESYNC_BUILD)/obj/resync_tb +second=$$second +verilator+seed+$(RESYNC_SEED) > $(RESYNC_BUILD)/$$second.log 2>&1; \
	  grep -E '^RESYNC (PASS|FAIL)' $(RESYNC_BUILD)/$$second.log \
	    || echo "RESYNC FAIL no verdict, see $(RESYNC_BUILD)/$$second.log"; \
	  grep -q '^RESYNC PASS' $(RESYNC_BUILD)/$$second.log || status=1; \
	done; \
	exit $$status

# The same case on the four-lane copy of the sources
.PHONY: four-lane-resync-check
four-lane-resync-check: four-lane-source
	$(MAKE) --no-print-directory resync-check RESYNC_RTL=$(FOUR_LANE_SOURCE)/rtl RESYNC_BUILD=$(OUT)/resync-4lane
