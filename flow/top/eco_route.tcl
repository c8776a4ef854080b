source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/flow/segment/eco_steps.tcl
source $::env(TOP_FLOW_DIR)/sram_m6.tcl

# the ECO's database as saved when its route stopped at pins without access
set base $::env(ECO_BASE)
load_eco_database $::env(RESULTS_DIR)/6_0_eco_unrouted.odb $base/6_final.sdc $base/6_final.spef $::env(TOP_FLOW_DIR)/final_rc.tcl

route_eco
release_sram_m6
finish_eco $base
