source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/flow/segment/eco_steps.tcl
source $::env(TOP_FLOW_DIR)/sram_m6.tcl
source $::env(TOP_FLOW_DIR)/eco_edits.tcl

# the first round's result with its own extraction at each corner
set base $::env(ECO_BASE)
load_eco_database $base/6_final.odb $base/6_final.sdc $base/6_final.spef $::env(TOP_FLOW_DIR)/final_rc.tcl
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

puts "before: [llength [slew_violators]] pins over the slew limit"
report_worst_slack -max
report_worst_slack -min

record_design
remove_fillers
[[ord::get_db] findMaster cca_segment] setType CORE
global_route -start_incremental

# The first round's repair read the base's extraction on the nets that it did
# not touch, and left one pin at 346.7 ps against sign-off's 320. This round
# reads its own extraction and repairs to 300.
set_max_transition 300 [current_design]
repair_design -verbose
repair_timing -setup -setup_margin 5 -verbose

# Hold from an input port or a partition output is read here on an estimate.
# A port's delay counts from the register nearest the mean clock arrival over
# both corners, and sign-off picks it again at the fast corner alone, which
# read scan_in[17] 9.9 ps worse. Flat timing reads a partition's output 13.5 ps
# earlier than its Liberty. These endpoints are padded to 25 ps at the fast
# corner, every other to the first round's 5.
set hold_margin 25
set pad_cell BUFx2_ASAP7_75t_R
set through [get_pins -of_objects [get_cells u_segment*] -filter "direction == output"]
set endpoints {}
foreach from {-from -through} points [list [all_inputs -no_clocks] $through] {
  foreach path [find_timing_paths -path_delay min -corner fast $from $points -slack_max $hold_margin \
      -group_path_count 10000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend endpoints [get_full_name [get_property $path endpoint]]
  }
}
set endpoints [lsort -unique $endpoints]

proc fast_hold_slack {pin_name} {
  set paths [find_timing_paths -path_delay min -corner fast -to [get_pins $pin_name]]
  if {![llength $paths]} {
    utl::error FLW 9064 "No hold path to $pin_name."
  }
  return [get_property [lindex $paths 0] slack]
}

set pad_count 0
foreach pin_name $endpoints {
  set pin [get_pins -quiet $pin_name]
  set iterm [expr {$pin eq "" ? "NULL" : [sta::sta_to_db_pin $pin]}]
  if {$iterm eq "NULL"} {
    utl::warn FLW 9065 "$pin_name is not an instance pin and is not padded."
    continue
  }
  set before [fast_hold_slack $pin_name]
  set slack $before
  lassign [[$iterm getInst] getLocation] x y
  set added 0
  while {$slack < $hold_margin && $added < 4} {
    insert_buffer -buffer_cell $pad_cell -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name hold_pad_$pad_count -net_name hold_pad_net_$pad_count
    incr pad_count
    incr added
    set slack [fast_hold_slack $pin_name]
  }
  utl::info FLW 9060 "$pin_name: hold [format %.1f $before] ps, [format %.1f $slack] ps after $added pads."
}
repair_timing -hold -hold_margin 5 -verbose

# A net that the first round's route left across an SRAM had its guide over
# the SRAM, where no horizontal layer is free. Each load that lies beyond the
# SRAM from the driver moves behind a buffer just outside the SRAM corner on
# the shortest way round, so that neither net's box covers the SRAM.
set gap [expr {2 * $dbu}]
set file [open $base/6_eco_drc.rpt]
set report [read $file]
close $file
set crossing [dict create]
foreach {- name x0 y0 x1 y1} [regexp -all -inline {srcs: net:(\S+)[^\n]*\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $report] {
  set cx [expr {round(($x0 + $x1) / 2 * $dbu)}]
  set cy [expr {round(($y0 + $y1) / 2 * $dbu)}]
  foreach box [sram_boxes] {
    lassign $box bx0 by0 bx1 by1
    if {$cx > $bx0 && $cx < $bx1 && $cy > $by0 && $cy < $by1} {
      dict set crossing $name $box
    }
  }
}
set detour_count 0
dict for {name box} $crossing {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  lassign $box bx0 by0 bx1 by1
  set driver [$net getFirstOutput]
  lassign [[$driver getInst] getLocation] dx dy
  set corners [list \
    [list [expr {$bx0 - $gap}] [expr {$by0 - $gap}]] [list [expr {$bx1 + $gap}] [expr {$by0 - $gap}]] \
    [list [expr {$bx0 - $gap}] [expr {$by1 + $gap}]] [list [expr {$bx1 + $gap}] [expr {$by1 + $gap}]]]
  set groups [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] lx ly
    if {max($dx, $lx) <= $bx0 || min($dx, $lx) >= $bx1 || max($dy, $ly) <= $by0 || min($dy, $ly) >= $by1} {
      continue
    }
    set best {}
    foreach corner $corners {
      lassign $corner cx cy
      set length [expr {abs($cx - $dx) + abs($cy - $dy) + abs($lx - $cx) + abs($ly - $cy)}]
      if {$best eq "" || $length < [lindex $best 0]} {
        set best [list $length $corner]
      }
    }
    dict lappend groups [lindex $best 1] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  dict for {corner pins} $groups {
    lassign $corner cx cy
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [get_pins $pins] \
      -location [list [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]] \
      -buffer_name sram_detour_$detour_count -net_name sram_detour_net_$detour_count
    utl::info FLW 9061 "$name: [join $pins {, }] behind sram_detour_$detour_count at ([expr {double($cx) / $dbu}], [expr {double($cy) / $dbu}])."
    incr detour_count
  }
}
utl::info FLW 9062 "[dict size $crossing] nets across SRAMs, $detour_count detour buffers."
report_worst_slack -max
report_worst_slack -min

legalize_edited
clear_edited_nets
block_sram_m6
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_repair.rpt
source $::env(TOP_FLOW_DIR)/route_post.tcl

route_eco
release_sram_m6
finish_eco $base
