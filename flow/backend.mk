# Clock tree, routing and final stages on the placed database. Included after flow.mk.

FLOW_SCRIPTS = $(abspath $(FLOW_DIR)/scripts)

# Clock tree
# Timing is repaired in the post-tree hook, after the SDC is read again with the built tree.
# Its port delays then count from the registers' mean clock arrival. The ctl_clk hold checks
# are repaired after it, one corner a session.
FLOW_CTS_SETTINGS = \
  SKIP_CTS_REPAIR_TIMING=1 \
  PRE_CTS_TCL=$(FLOW_SCRIPTS)/cts_pre.tcl \
  POST_CTS_TCL=$(FLOW_SCRIPTS)/cts_post.tcl \
  FLOW_SDC_FILE=$(abspath $(FLOW_DIR)/constraints/walnut_llr.sdc) \
  CTS_ARGS="-sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L"

# Global route
# The repair after global route keeps 15 ps of setup margin and 20% of capacitance
# margin: in the first pass setup fell 13.5 ps from global route to extraction (-2.0 to -15.5
# ps), and a fanout-87 net of the loader passed the slew limit once routed (0.375 ns against
# 0.32). Hold keeps 15 ps: on the second layout the 50 worst hold endpoints at FF read 9.5 to
# 16.9 ps (mean 13.0) better at global route than extracted (runs/clock-estimate.rst), and the
# 10 ps kept there left 7 endpoints at -4.7 ps in r28-signoff; what remains after routing is
# the ECO's (eco.tcl). GRT_CLOCK_SLEW: see grt_clock.tcl.
# Slew keeps 45% of margin. On the third layout every slew miss lay on two nets that placement
# had buffered with fanouts of 118 and 72. The worst (in the LLR generator) read 219 ps at FF and
# 202 ps at SS at global route and 366 and 327 ps extracted, up to 1.67 times as much, against
# the Liberty limit of 320 ps. Most of its load is M2 and M3 wire and input pins. 320 / 1.67
# leaves 191 ps for the estimate, so the repair holds it under 176.
FLOW_GRT_SETTINGS = \
  PRE_GLOBAL_ROUTE_TCL=$(FLOW_SCRIPTS)/grt_pre.tcl \
  POST_GLOBAL_ROUTE_TCL=$(FLOW_SCRIPTS)/grt_post.tcl \
  SETUP_SLACK_MARGIN=15 HOLD_SLACK_MARGIN=15 SLEW_MARGIN=45 CAP_MARGIN=20
GRT_CLOCK_SLEW = 62

# Detailed route and fill
FLOW_ROUTE_SETTINGS =

# Final report and GDS
# The SINR tables (fakeregfile) have no GDS, like the fakerams.
FLOW_FINAL_SETTINGS = \
  PRE_FINAL_REPORT_TCL=$(FLOW_SCRIPTS)/final_pre.tcl \
  POST_FINAL_REPORT_TCL=$(FLOW_SCRIPTS)/final_post.tcl \
  GDS_ALLOW_EMPTY="fake.*"

# Stage inputs
FLOW_CTS_INPUTS = $(FLOW_STAMPS)/place $(FLOW_DIR)/config.mk $(FLOW_DIR)/scripts/clock_rc.tcl \
  $(FLOW_DIR)/constraints/walnut_llr.sdc $(FLOW_DIR)/scripts/cts_pre.tcl \
  $(FLOW_DIR)/scripts/cts_post.tcl $(FLOW_DIR)/scripts/stage_summary.tcl \
  $(FLOW_DIR)/scripts/cts_hold.tcl $(FLOW_DIR)/scripts/corner_report.tcl
FLOW_GRT_INPUTS = $(FLOW_STAMPS)/cts $(FLOW_DIR)/scripts/grt_clock.tcl $(FLOW_DIR)/scripts/grt_pre.tcl \
  $(FLOW_DIR)/scripts/grt_post.tcl
FLOW_ROUTE_INPUTS = $(FLOW_STAMPS)/grt $(FLOW_DIR)/scripts/grt_hold.tcl
FLOW_ECO_INPUTS = $(FLOW_STAMPS)/route $(FLOW_DIR)/scripts/eco.tcl $(FLOW_DIR)/scripts/clock_skew_eco.tcl
FLOW_FINAL_INPUTS = $(FLOW_STAMPS)/eco $(FLOW_DIR)/scripts/final_pre.tcl \
  $(FLOW_DIR)/scripts/final_post.tcl

# From the tree on, hold repair may use the kit's delay cells HB1xp67 to HB4xp67, which the
# platform bars with every other xp cell. On the third layout the tree and global-route repairs put
# 1,557 BUFx2 hold buffers into channel 1 alone, in front of the weight macros' inputs, and took it
# from 54.9% to 67.2%. At FF, HB4xp67 gives 33.8 ps in 0.378 um of row against 12.8 ps in 0.27 um
# for BUFx2 (Liberty, smallest load), about twice the delay per area. Repairing the FF hold of the
# third layout's tree database again from scratch took 3,598 HB4xp67 (367 um2) in place of 7,341
# BUFx2 (535 um2).
FLOW_XP_CELLS := $(shell sed -n 's/^MACRO \([A-Za-z0-9]*xp[0-9]*\)_ASAP7_75t_R$$/\1/p' \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef)
ifeq ($(filter HB4xp67,$(FLOW_XP_CELLS)),)
$(error backend.mk: no xp cells read from the ASAP7 R library LEF)
endif
FLOW_BACKEND_DONT_USE = $(filter-out *xp*_ASAP7*,$(FLOW_DONT_USE)) \
  $(addsuffix _ASAP7*,$(filter-out HB%,$(FLOW_XP_CELLS)))
FLOW_BACKEND = $(ORFS) DONT_USE_CELLS="$(FLOW_BACKEND_DONT_USE)"

# Slack and clock arrival with one corner loaded at a time, after the tree and at the end
define flow_corner_reports
$(FLOW_BACKEND) run RUN_SCRIPT=$(FLOW_SCRIPTS)/corner_report.tcl CORNER_REPORT_STAGE=$(1) \
    CORNERS=slow RUN_LOG_NAME_STEM=$(1)_slow && \
  $(FLOW_BACKEND) run RUN_SCRIPT=$(FLOW_SCRIPTS)/corner_report.tcl CORNER_REPORT_STAGE=$(1) \
    CORNERS=fast RUN_LOG_NAME_STEM=$(1)_fast
endef

# ECO rounds on the routed database by threshold swaps, one corner a session: the clock buffers
# of late port registers and the clock cells of early port registers under the setup aim at the
# slow corner, and a fast-corner session that sets back those of the latter that cost hold there
# (flow/scripts/clock_skew_eco.tcl), then setup and slew at the slow corner, slew and then hold at the fast one (the launching flop too where no
# gate lies between the flops), and a slow-corner check that takes back hold and load swaps that
# cost setup (flow/scripts/eco.tcl). They start from the router's database (5_3_fillcell.odb)
# and end in 5_route.odb, which the final stage reads.
define flow_eco
$(FLOW_BACKEND) run RUN_SCRIPT=$(FLOW_SCRIPTS)/clock_skew_eco.tcl CORNERS=slow ECO_CORNER=slow \
    ECO_IN=5_3_fillcell.odb ECO_OUT=5_4_eco_clock.odb RUN_LOG_NAME_STEM=5_4_eco_clock \
    FLOW_SDC_FILE=$(abspath $(FLOW_DIR)/constraints/walnut_llr.sdc) && \
  $(FLOW_BACKEND) run RUN_SCRIPT=$(FLOW_SCRIPTS)/clock_skew_eco.tcl CORNERS=fast ECO_CORNER=fast \
    ECO_IN=5_4_eco_clock.odb ECO_OUT=5_4_eco_clock_fast.odb RUN_LOG_NAME_STEM=5_4_eco_clock_fast \
    FLOW_SDC_FILE=$(abspath $(FLOW_DIR)/constraints/walnut_llr.sdc) && \
  $(FLOW_BACKEND) run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco.tcl CORNERS=slow ECO_CORNER=slow \
    ECO_IN=5_4_eco_clock_fast.odb ECO_OUT=5_4_eco_slow.odb RUN_LOG_NAME_STEM=5_4_eco_slow && \
  $(FLOW_BACKEND) run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco.tcl CORNERS=fast ECO_CORNER=fast \
    ECO_IN=5_4_eco_slow.odb ECO_OUT=5_4_eco_fast.odb RUN_LOG_NAME_STEM=5_4_eco_fast && \
  $(FLOW_BACKEND) run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco.tcl CORNERS=slow ECO_CORNER=check \
    ECO_IN=5_4_eco_fast.odb ECO_OUT=5_route.odb RUN_LOG_NAME_STEM=5_4_eco_check
endef

.PHONY: cts grt route eco final

cts: place
	$(call flow_stage,cts,$(FLOW_CTS_INPUTS),$(FLOW_BACKEND) $(FLOW_CTS_SETTINGS) clean_cts do-cts && \
	  $(FLOW_BACKEND) run RUN_SCRIPT=$(FLOW_SCRIPTS)/cts_hold.tcl CORNERS=slow RUN_LOG_NAME_STEM=4_2_cts_hold_slow && \
	  $(FLOW_BACKEND) run RUN_SCRIPT=$(FLOW_SCRIPTS)/cts_hold.tcl CORNERS=fast RUN_LOG_NAME_STEM=4_3_cts_hold_fast && \
	  $(call flow_corner_reports,4_cts),$(FLOW_BACKEND_DONT_USE) $(FLOW_CTS_SETTINGS))

grt: cts
	$(call flow_stage,grt,$(FLOW_GRT_INPUTS),$(FLOW_BACKEND) run RUN_SCRIPT=$(FLOW_SCRIPTS)/grt_clock.tcl CORNERS=slow \
	    GRT_CLOCK_SLEW=$(GRT_CLOCK_SLEW) RUN_LOG_NAME_STEM=5_0_grt_clock && \
	  $(FLOW_BACKEND) $(FLOW_GRT_SETTINGS) clean_route do-5_1_grt,$(FLOW_BACKEND_DONT_USE) $(FLOW_GRT_SETTINGS) $(GRT_CLOCK_SLEW))

# Hold cells in front of endpoint pins before the detailed route (flow/scripts/grt_hold.tcl):
# planned at the fast corner, inserted at the slow one, on the global route's database as it
# came out of the global route stage (kept as 5_1_grt_unbuffered.odb, which that stage's clean
# removes), so that the step starts from the same database each time it runs.
FLOW_GRT_HOLD_IN = $(FLOW_RESULTS)/5_1_grt_unbuffered.odb
define flow_grt_hold
(test -f $(FLOW_GRT_HOLD_IN) || cp $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_GRT_HOLD_IN)) && \
  $(FLOW_BACKEND) run RUN_SCRIPT=$(FLOW_SCRIPTS)/grt_hold.tcl CORNERS=fast GRT_HOLD_STEP=plan \
    GRT_HOLD_IN=5_1_grt_unbuffered.odb RUN_LOG_NAME_STEM=5_1_grt_hold_plan && \
  $(FLOW_BACKEND) run RUN_SCRIPT=$(FLOW_SCRIPTS)/grt_hold.tcl CORNERS=slow GRT_HOLD_STEP=insert \
    GRT_HOLD_IN=5_1_grt_unbuffered.odb RUN_LOG_NAME_STEM=5_1_grt_hold_insert
endef

route: grt
	$(call flow_stage,route,$(FLOW_ROUTE_INPUTS),$(call flow_grt_hold) && $(FLOW_BACKEND) $(FLOW_ROUTE_SETTINGS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(FLOW_BACKEND_DONT_USE) $(FLOW_ROUTE_SETTINGS))

eco: route
	$(call flow_stage,eco,$(FLOW_ECO_INPUTS),$(call flow_eco),$(FLOW_BACKEND_DONT_USE))

final: eco
	$(call flow_stage,final,$(FLOW_FINAL_INPUTS),$(FLOW_BACKEND) $(FLOW_FINAL_SETTINGS) clean_finish do-finish do-gds && \
	  $(call flow_corner_reports,6_final),$(FLOW_BACKEND_DONT_USE) $(FLOW_FINAL_SETTINGS))

# Estimate against extraction on the stage databases (flow/scripts/estimate_check.tcl), one stage
# and one corner a session, and the table of scripts/estimate_table.py. Not part of the chain.
ESTIMATE_TABLE = $(FLOW_BUILD)/reports/asap7/walnut_llr/base/estimate_table.txt
.PHONY: estimate-check
estimate-check: final
	for stage in 4_cts 5_1_grt 6_final; do for corner in slow fast; do \
	  $(FLOW_BACKEND) run RUN_SCRIPT=$(FLOW_SCRIPTS)/estimate_check.tcl CHECK_STAGE=$$stage \
	    CORNERS=$$corner RUN_LOG_NAME_STEM=estimate_$${stage}_$$corner || exit 1; done; done
	python3 scripts/estimate_table.py $(FLOW_BUILD)/reports/asap7/walnut_llr/base > $(ESTIMATE_TABLE)
	cat $(ESTIMATE_TABLE)
