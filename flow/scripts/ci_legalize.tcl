# Legal placement and supplies for CI's checks, straight after global placement
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc

global_connect
detailed_placement
check_placement -verbose

write_db $::env(RESULTS_DIR)/3_ci_placed.odb
