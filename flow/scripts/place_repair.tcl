# Setup repair on the placed design

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_5_place_dp.odb 3_place.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
report_worst_slack -max

# The stock flow first repairs setup after the clock tree. We repair here so that the placed
# database already holds the gate sizes and Vt that timing needs, mostly VT swaps. The 20 ps of
# margin is what the datapath lost from the tree to global route (-1.1 ps after the tree, -22 ps
# after the repair at global route, on the lane products and the LLR metrics).
repair_timing -setup -setup_margin 20 -skip_pin_swap
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns

# Buffers added by repair have no supply connection until the global rules are applied again
global_connect
write_db $::env(RESULTS_DIR)/3_place.odb
