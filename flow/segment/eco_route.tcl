source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SEGMENT_FLOW)/eco_steps.tcl

# the ECO's database as saved when its route stopped at pins without access
set base $::env(ECO_BASE)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_0_eco_unrouted.odb
read_sdc $base/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $base/6_final.spef
}
set_propagated_clock [all_clocks]

route_eco
finish_eco $base
