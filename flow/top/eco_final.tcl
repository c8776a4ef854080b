source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/flow/segment/eco_steps.tcl
source $::env(TOP_FLOW_DIR)/sram_m6.tcl
source $::env(TOP_FLOW_DIR)/eco_edits.tcl

# the second round's result with its own extraction at each corner
set base $::env(ECO_BASE)
load_eco_database $base/6_final.odb $base/6_final.sdc $base/6_final.spef $::env(TOP_FLOW_DIR)/final_rc.tcl
source $::env(FASTROUTE_TCL)
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

report_worst_slack -max
report_worst_slack -min

record_design
remove_fillers
[[ord::get_db] findMaster cca_segment] setType CORE
global_route -start_incremental

# acceptance enable tree
# The request register's flops take their load enable from mac_in_valid
# through the acceptance gate, which placement split over two repeaters of 32
# and 35 loads. The weaker one (BUFx3) read 138 ps of slew at the slow corner.
# The port budget counts from the mean clock arrival over every register of
# the design. Flat, that mean takes in the partitions' registers and is 24 ps
# later than the top alone sees, which left those paths 7 ps short. Each
# repeater in the port's combinational cone over 50 ps of slew gets the
# smallest buffer of its threshold voltage that brings it under.
set repeater_slew_bound 50
set repeater_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f}
set cone {}
set visited [dict create]
set nets [list [[[ord::get_db_block] findBTerm mac_in_valid] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [dict exists $visited [$inst getName]] || [[$inst getMaster] isSequential]
        || [[$inst getMaster] isBlock]} {
      continue
    }
    dict set visited [$inst getName] 1
    lappend cone $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}

set resized 0
foreach inst $cone {
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUFx[0-9]+f?)(_ASAP7_75t_[A-Z]+)$} $master -> size suffix]} {
    continue
  }
  set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  set slew [get_property $output slew_max]
  if {$slew <= $repeater_slew_bound} {
    continue
  }
  foreach candidate [lrange $repeater_sizes [expr {[lsearch $repeater_sizes $size] + 1}] end] {
    replace_cell [get_cells [$inst getName]] $candidate$suffix
    if {[get_property $output slew_max] <= $repeater_slew_bound} {
      break
    }
  }
  utl::info FLW 9074 "[$inst getName]: $master at [format %.1f $slew] ps is now [[$inst getMaster] getName] at [format %.1f [get_property $output slew_max]] ps."
  incr resized
}
utl::info FLW 9075 "[llength $cone] cells in the cone of mac_in_valid, $resized repeaters resized."

# The enables now arrive earlier, so hold from the port is read again.
set path [lindex [find_timing_paths -path_delay min -corner fast -from [get_ports mac_in_valid]] 0]
utl::info FLW 9076 "worst hold from mac_in_valid at [get_full_name [get_property $path endpoint]]: [format %.1f [get_property $path slack]] ps"

# clock pin slew
# Sign-off holds clock pins to 60 ps at the typical corner. A sample input
# register at the west edge hung 78 um from the repeater that clocks it and
# read 61.6 ps there and 65.7 ps at the slow corner, which this session times;
# the next pin read 53.0 ps. A clock pin over 55 ps at the slow corner gets a
# buffer of its driver's kind halfway along the wire.
set clock_slew_bound 55
set slow_clock_pins {}
foreach pin [get_pins -hierarchical -filter "is_register_clock==1"] {
  if {[get_property $pin slew_max] > $clock_slew_bound} {
    lappend slow_clock_pins $pin
  }
}
set clock_buffers 0
set buffered_registers {}
foreach pin $slow_clock_pins {
  set slew [get_property $pin slew_max]
  set iterm [sta::sta_to_db_pin $pin]
  set driver [[$iterm getNet] getFirstOutput]
  lassign [[$driver getInst] getLocation] dx dy
  lassign [[$iterm getInst] getLocation] lx ly
  set x [expr {($dx + $lx) / 2.0 / $dbu}]
  set y [expr {($dy + $ly) / 2.0 / $dbu}]
  insert_buffer -buffer_cell [[[$driver getInst] getMaster] getName] -load_pins $pin \
    -location [list $x $y] -buffer_name clock_slew_$clock_buffers -net_name clock_slew_net_$clock_buffers
  utl::info FLW 9070 "[get_full_name $pin]: [format %.1f $slew] ps, behind clock_slew_$clock_buffers at ([format %.2f $x], [format %.2f $y])."
  lappend buffered_registers [get_cells -of_objects $pin]
  incr clock_buffers
}
utl::info FLW 9071 "$clock_buffers clock pins over $clock_slew_bound ps buffered."

foreach pin $slow_clock_pins {
  set slew [get_property $pin slew_max]
  if {$slew > $clock_slew_bound} {
    utl::warn FLW 9072 "[get_full_name $pin] still reads [format %.1f $slew] ps."
  }
}

# The buffer delays the register's clock, so its own hold is read again.
foreach inst $buffered_registers {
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
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_final.rpt
source $::env(TOP_FLOW_DIR)/route_post.tcl

route_eco
release_sram_m6
finish_eco $base
