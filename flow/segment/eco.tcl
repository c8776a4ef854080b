source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SEGMENT_FLOW)/scan_order.tcl
source $::env(SEGMENT_FLOW)/eco_steps.tcl
file delete -force $::env(RESULTS_DIR)/6_0_eco_unrouted.odb

# routed base with its extracted parasitics at each corner
set base $::env(ECO_BASE)
load_eco_database $base/6_final.odb $base/6_final.sdc $base/6_final.spef
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# pins of every net before the edits, to find the nets whose wire must go
set ::original_pins [dict create]
proc remember {net} {
  if {$net ne "NULL" && ![dict exists $::original_pins [$net getName]]} {
    dict set ::original_pins [$net getName] [net_pins $net]
  }
}

puts "before: [llength [slew_violators]] pins over the slew limit"
report_worst_slack -max
report_worst_slack -min

remove_fillers
global_route -start_incremental

# chains as stitched in placement
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set elements {}
  while {1} {
    set iterm [next_scan_input $net]
    set inst [$iterm getInst]
    lappend elements $inst
    if {[string match DLL* [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm QN] getNet]
  }
  dict set chains $chain $elements
}

# Scan inputs go straight onto the nets in front of their repeaters. The
# repeaters behind scan_in stay, since they give the port its hold.
set removed 0
dict for {chain elements} $chains {
  foreach inst $elements {
    set pin [expr {[string match DLL* [[$inst getMaster] getName]] ? "D" : "SI"}]
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      remember $net
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![is_repeater [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$pin eq "SI"} {
      remember [[$inst findITerm QN] getNet]
    }
    if {$inst ne [lindex $elements 0]} {
      incr removed [strip_repeaters $iterm]
    }
  }
}
utl::info FLW 921 "$removed repeaters on scan inputs removed."

# Each chain keeps its flops, its scan_in net and its lockup latch. The
# order starts at the scan_in net and ends at the latch, which stays beside
# the scan_out pins.
set old_cost 0
set new_cost 0
dict for {chain elements} $chains {
  array unset ::scan_cost
  array unset ::scan_boxes
  array unset ::scan_entry
  array unset ::scan_neighbours

  set first [lindex $elements 0]
  set latch [lindex $elements end]
  set flops [lrange $elements 0 end-1]
  set start_net [[$first findITerm SI] getNet]
  foreach inst $flops {
    set ::scan_entry([$inst getName]) [pin_point [$inst findITerm SI]]
  }
  set ::scan_entry(end) [pin_point [$latch findITerm D]]
  # nothing leads back into the scan_in net or out of the latch
  set ::scan_entry(start) {1000000000 1000000000}
  set ::scan_boxes(end) {1000000000 1000000000 1000000000 1000000000}
  set old_order [concat start [lmap inst $flops {$inst getName}] end]

  foreach inst $flops {
    [$inst findITerm SI] disconnect
  }
  [$latch findITerm D] disconnect
  set ::scan_boxes(start) [net_boxes $start_net]
  foreach inst $flops {
    set ::scan_boxes([$inst getName]) [net_boxes [[$inst findITerm QN] getNet]]
  }

  set names [lmap inst $flops {$inst getName}]
  find_neighbours $names 10
  set ::scan_neighbours(start) [lrange [lsort -command {apply {{a b} {
    expr {[link_cost start $a] < [link_cost start $b] ? -1 : 1}}}} $names] 0 9]
  set order [nearest_neighbour_order start $names]
  lappend order end
  set order [improve_order $order 8]

  set chain_old [chain_cost $old_order]
  set chain_new [chain_cost $order]
  set old_cost [expr {$old_cost + $chain_old}]
  set new_cost [expr {$new_cost + $chain_new}]
  utl::info FLW 922 [format "Chain %d: %d flops, estimated scan branch %.0f um in the old order, %.0f um now." \
    $chain [llength $flops] [expr {$chain_old / 1000.0}] [expr {$chain_new / 1000.0}]]

  set previous_net $start_net
  foreach name [lrange $order 1 end-1] {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
  }
  [$latch findITerm D] connect $previous_net
}
utl::info FLW 923 [format "Scan branches estimated at %.0f um, %.0f um in the old order." \
  [expr {$new_cost / 1000.0}] [expr {$old_cost / 1000.0}]]

# Slew: a driver over the limit gets a twin on the same input, which takes
# the loads on the far side of the median.
set split 0
set drivers {}
foreach pin [slew_violators] {
  set driver [[[sta::sta_to_db_pin [get_pins $pin]] getNet] getFirstOutput]
  if {$driver ne "NULL"} {
    lappend drivers [[$driver getInst] getName]
  }
}
foreach name [lsort -unique $drivers] {
  set inst [$block findInst $name]
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  set net [$output getNet]
  remember $net
  remember [$input getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set xs [lmap iterm $loads {lindex [pin_point $iterm] 0}]
  set ys [lmap iterm $loads {lindex [pin_point $iterm] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index 0 [lmap iterm $loads {list [lindex [pin_point $iterm] $axis] $iterm}]]
  set driver_position [lindex [pin_point $output] $axis]
  set half [expr {[llength $sorted] / 2}]
  set low [lrange $sorted 0 [expr {$half - 1}]]
  set high [lrange $sorted $half end]
  set median [lindex $sorted $half 0]
  set moved [expr {$driver_position >= $median ? $low : $high}]

  set twin [odb::dbInst_create $block [$inst getMaster] "slew_split_$split"]
  set twin_net [odb::dbNet_create $block "slew_split_net_$split"]
  [$twin findITerm [[$input getMTerm] getName]] connect [$input getNet]
  [$twin findITerm [[$output getMTerm] getName]] connect $twin_net
  set x 0
  set y 0
  foreach entry $moved {
    set iterm [lindex $entry 1]
    lassign [pin_point $iterm] pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
    $iterm disconnect
    $iterm connect $twin_net
  }
  $twin setLocation [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}]
  $twin setPlacementStatus PLACED
  utl::info FLW 924 "$name drives [llength $loads] pins: [llength $moved] of them moved to slew_split_$split."
  incr split
}

# shift hold on the new links, on the base's parasitics for unchanged nets
set hold_margin 3
set hold_count 0
for {set pass 0} {$pass < 4} {incr pass} {
  set short {}
  dict for {chain elements} $chains {
    foreach inst $elements {
      set pin [expr {[string match DLL* [[$inst getMaster] getName]] ? "D" : "SI"}]
      set path [find_timing_paths -to [get_pins [$inst getName]/$pin] -path_delay min]
      if {[llength $path] && [get_property [lindex $path 0] slack] < $hold_margin} {
        lappend short [list $inst $pin]
      }
    }
  }
  if {![llength $short]} {
    break
  }
  foreach entry $short {
    lassign $entry inst pin
    set iterm [$inst findITerm $pin]
    lassign [pin_point $iterm] x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects [get_pins [$inst getName]/$pin]] \
      -load_pins [get_pins [$inst getName]/$pin] -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name scan_hold_$hold_count -net_name scan_hold_net_$hold_count
    incr hold_count
  }
}
utl::info FLW 925 "$hold_count hold buffers on scan inputs."

legalize_new_cells {slew_split_* scan_hold_*}

# wires of every net whose pins changed
set rerouted 0
dict for {name pins} $::original_pins {
  set net [$block findNet $name]
  if {$net ne "NULL" && [net_pins $net] ne $pins && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::info FLW 926 "$rerouted routed nets changed."
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

route_eco
finish_eco $base
