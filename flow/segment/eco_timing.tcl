source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SEGMENT_FLOW)/eco_steps.tcl
source $::env(PROJECT_ROOT)/flow/top/eco_edits.tcl

# the second round's result with its own extraction at each corner
load_eco_database $::env(RESULTS_DIR)/6_final.odb $::env(RESULTS_DIR)/6_final.sdc $::env(RESULTS_DIR)/6_final.spef
source $::env(FASTROUTE_TCL)

# The design is read without the flow's own loader, which is what bars the weak cells.
set_dont_use $::env(DONT_USE_CELLS)

report_worst_slack -max
report_worst_slack -min

record_design

remove_fillers
global_route -start_incremental

# The second round's sizing was timed on the first round's wires, so setup is
# repaired once more on the second round's own extraction, by sizing and swaps
# as there.
repair_timing -setup -setup_margin 5 -skip_buffering -skip_buffer_removal -skip_gate_cloning -verbose
report_worst_slack -max
report_worst_slack -min

legalize_edited
clear_edited_nets
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_timing.rpt

route_eco

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
