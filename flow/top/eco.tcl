source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/flow/segment/eco_steps.tcl
source $::env(TOP_FLOW_DIR)/sram_m6.tcl
source $::env(TOP_FLOW_DIR)/abstract.tcl
source $::env(TOP_FLOW_DIR)/eco_edits.tcl

# routed base with its extracted parasitics at each corner
set base $::env(ECO_BASE)
load_eco_database $base/6_final.odb $base/6_final.sdc $base/6_final.spef $::env(TOP_FLOW_DIR)/final_rc.tcl
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
take_partition_abstract $::env(SEGMENT_LEF)

# Sign-off holds every pin to 320 ps, below the kit's own limits.
set_max_transition 320 [current_design]

puts "before: [llength [slew_violators]] pins over the slew limit"
report_worst_slack -max
report_worst_slack -min

record_design

# The partition counts as a core cell for global routing alone, as in the flow,
# so that nets may cross it on M7.
remove_fillers
[[ord::get_db] findMaster cca_segment] setType CORE
global_route -start_incremental

# Slew first, then the output budgets of the MAC link and the busy bitmap,
# then hold. The margin covers the difference between this session's timing
# and sign-off's at the fast corner (under 1 ps on the partition) and the TT
# hold that this session does not time; 20 ps took 3,456 nets back to the router.
repair_design -verbose
repair_timing -setup -setup_margin 5 -verbose
repair_timing -hold -hold_margin 5 -verbose

legalize_edited
clear_edited_nets
clear_violating_nets [string map {/results/ /reports/} $base]/5_route_drc.rpt
block_sram_m6
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
source $::env(TOP_FLOW_DIR)/route_post.tcl

route_eco
release_sram_m6
finish_eco $base
