source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/flow/segment/eco_steps.tcl
source $::env(TOP_FLOW_DIR)/sram_m6.tcl
source $::env(TOP_FLOW_DIR)/eco_edits.tcl

# the second round's result with its own extraction at each corner
set base $::env(ECO_BASE)
load_eco_database $base/6_final.odb $base/6_final.sdc $base/6_final.spef $::env(TOP_FLOW_DIR)/final_rc.tcl
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

report_worst_slack -max
report_worst_slack -min

record_design
remove_fillers
[[ord::get_db] findMaster cca_segment] setType CORE
global_route -start_incremental

# Sign-off holds clock pins to 60 ps at the typical corner. A sample input
# register at the west edge hung 78 um from the repeater that clocks it and
# read 61.6 ps there and 65.7 ps at the slow corner, which this session times;
# the next pin read 53.0 ps. A clock pin over 55 ps at the slow corner gets a
# buffer of its driver's kind halfway along the wire.
set clock_slew_bound 55
set clock_buffers 0
foreach pin [get_pins -hierarchical -filter "is_register_clock==1"] {
  set slew [get_property $pin slew_max]
  if {$slew <= $clock_slew_bound} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set driver [[$iterm getNet] getFirstOutput]
  lassign [[$driver getInst] getLocation] dx dy
  lassign [[$iterm getInst] getLocation] lx ly
  set x [expr {($dx + $lx) / 2.0 / $dbu}]
  set y [expr {($dy + $ly) / 2.0 / $dbu}]
  insert_buffer -buffer_cell [[[$driver getInst] getMaster] getName] -load_pins $pin \
    -location [list $x $y] -buffer_name clock_slew_$clock_buffers -net_name clock_slew_net_$clock_buffers
  utl::info FLW 9070 "[get_full_name $pin]: [format %.1f $slew] ps, behind clock_slew_$clock_buffers at ([format %.2f $x], [format %.2f $y])."
  incr clock_buffers
}
utl::info FLW 9071 "$clock_buffers clock pins over $clock_slew_bound ps buffered."

# The buffer delays the register's clock, so its own hold is read again.
foreach pin [get_pins -hierarchical -filter "is_register_clock==1"] {
  set slew [get_property $pin slew_max]
  if {$slew > $clock_slew_bound} {
    utl::warn FLW 9072 "[get_full_name $pin] still reads [format %.1f $slew] ps."
  }
}
set loads {}
if {$clock_buffers > 0} {
  set loads [get_cells -of_objects [get_pins -of_objects [get_nets clock_slew_net_*] -filter "direction == input"]]
}
foreach inst $loads {
  foreach path [find_timing_paths -path_delay min -corner fast -to [get_pins -of_objects $inst -filter "direction == input"] \
      -group_path_count 10 -endpoint_path_count 1] {
    utl::info FLW 9073 "hold at [get_full_name [get_property $path endpoint]]: [format %.1f [get_property $path slack]] ps"
  }
}
report_worst_slack -max
report_worst_slack -min

legalize_edited
clear_edited_nets
block_sram_m6
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_clock.rpt
source $::env(TOP_FLOW_DIR)/route_post.tcl

route_eco
release_sram_m6
finish_eco $base
