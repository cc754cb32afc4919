# Hand-off views of the final database and the check of the Liberty view. Included after
# backend.mk.

VIEWS_DIR ?= build/views
# The layout's final run, named in the first line of each view. The committed views came from it,
# and sign-off compares them with views built again.
VIEW_RUN ?= r91-final

FLOW_VIEW = $(FLOW_BACKEND) run RUN_SCRIPT=$(FLOW_SCRIPTS)/views.tcl \
  VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEW_RUN="$(VIEW_RUN)" \
  FLOW_SDC_FILE=$(abspath $(FLOW_DIR)/constraints/walnut_llr.sdc)

# One kind and one corner a session. The Liberty and SDC views read the SPEF of their corner.
define flow_view
$(FLOW_VIEW) VIEW_KIND=$(1) CORNERS=$(2) RUN_LOG_NAME_STEM=views_$(1)_$(2)
endef

define flow_sdc_view
$(FLOW_VIEW) VIEW_KIND=sdc CORNERS=slow SIGNOFF_MODE=$(1) RUN_LOG_NAME_STEM=views_sdc_$(1)
endef

FLOW_VIEWS_INPUTS = $(FLOW_STAMPS)/final $(FLOW_DIR)/scripts/views.tcl \
  $(FLOW_DIR)/constraints/walnut_llr.sdc

.PHONY: views liberty-check

views: final
	$(call flow_stage,views,$(FLOW_VIEWS_INPUTS),mkdir -p $(VIEWS_DIR) && \
	  cp $(FLOW_RESULTS)/6_final.gds $(VIEWS_DIR)/walnut_llr.gds && \
	  $(call flow_view,spef,slow) && $(call flow_view,spef,fast) && \
	  $(call flow_view,liberty,slow) && $(call flow_view,liberty,fast) && \
	  $(call flow_view,lef,slow) && $(call flow_view,netlist,slow) && \
	  $(call flow_sdc_view,func) && $(call flow_sdc_view,mbist) && \
	  $(call flow_sdc_view,shift) && $(call flow_sdc_view,capture),$(FLOW_BACKEND_DONT_USE) $(abspath $(VIEWS_DIR)) $(VIEW_RUN))

# Each corner's pair of Liberty views (late and early) against the block at that corner
# (scripts/liberty_check.tcl). Both corners run, and the target fails when either does.
# LIBERTY_EARLY_DIR can point the check at another early view, such as a copy of the late one,
# to see it fail.
LIBERTY_EARLY_DIR ?= $(VIEWS_DIR)
LIBERTY_CHECK_DIR = $(FLOW_BUILD)/reports/asap7/walnut_llr/base/liberty_check

define liberty_check
$(FLOW_BACKEND) run RUN_SCRIPT=$(abspath scripts/liberty_check.tcl) CORNERS=$(1) \
    VIEWS_DIR=$(abspath $(VIEWS_DIR)) LIBERTY_VIEW=$(abspath $(VIEWS_DIR))/walnut_llr_$(2).lib \
    LIBERTY_EARLY_VIEW=$(abspath $(LIBERTY_EARLY_DIR))/walnut_llr_$(2)_early.lib \
    LIBERTY_CHECK_DIR=$(abspath $(LIBERTY_CHECK_DIR))_$(2) \
    FLOW_SDC_FILE=$(abspath $(FLOW_DIR)/constraints/walnut_llr.sdc) RUN_LOG_NAME_STEM=liberty_check_$(2)
endef

liberty-check: views
	status=0; \
	$(call liberty_check,slow,SS) || status=1; \
	$(call liberty_check,fast,FF) || status=1; \
	exit $$status
