source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TIMING_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# port budgets follow the tree once there is one
set ::clock_tree_built 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    set ::clock_tree_built 1
    break
  }
}
if {$::clock_tree_built} {
  set_wire_rc -clock -layer M5
}
estimate_parasitics -placement
source $::env(TIMING_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# unit of a register or port: its first two levels of hierarchy
proc unit_of {pin_name} {
  if {![string match */* $pin_name]} {
    return port
  }
  set parts [split [lindex [split $pin_name /] 0] .]
  if {[llength $parts] < 2} {
    return top
  }
  return [join [lrange $parts 0 [expr {min(1, [llength $parts] - 2)}]] .]
}

# worst slack and total negative slack at each corner
foreach name [sta::scenes] {
  set scene [sta::find_scene $name]
  puts "corner $name: setup WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene max]]] ps,\
    TNS [format %.0f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]] ps,\
    hold WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene min]]] ps,\
    hold TNS [format %.0f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]] ps"
}

# The worst endpoints of each group of paths, grouped by the unit they start
# and end in, so that a long path reads as a pair of RTL blocks.
set limit [expr {[info exists ::env(TIMING_PATHS)] ? $::env(TIMING_PATHS) : 2000}]
set pairs [dict create]
foreach path [find_timing_paths -path_delay max -scenes slow \
    -group_path_count $limit -endpoint_path_count 1 -slack_max 0] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set key "[unit_of $start] -> [unit_of $end]"
  if {![dict exists $pairs $key]} {
    dict set pairs $key [list 0 $slack $start $end]
  }
  lassign [dict get $pairs $key] count worst worst_start worst_end
  incr count
  if {$slack < $worst} {
    set worst $slack
    set worst_start $start
    set worst_end $end
  }
  dict set pairs $key [list $count $worst $worst_start $worst_end]
}
set rows {}
dict for {key value} $pairs {
  lappend rows [list $key {*}$value]
}
puts "\nfailing endpoints by unit (first $limit endpoints)"
foreach row [lsort -real -index 2 $rows] {
  lassign $row key count worst start end
  puts [format "%-60s %6d %9.1f  %s -> %s" $key $count $worst $start $end]
}

puts ""
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout cap slew} -digits 1
