# link costs and order improvement, shared with the partition's ECO
source $::env(TOP_FLOW_DIR)/../segment/scan_order.tcl

set block [ord::get_db_block]
set ::lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]

# the clock port behind a register's clock pin, through buffers and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# the buffer between a port and the logic, if the port has one
proc port_buffer {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# the net behind an input port, through its port buffer
proc port_net {name} {
  set buffer [port_buffer $name]
  if {$buffer ne "NULL"} {
    return [[$buffer findITerm Y] getNet]
  }
  return [[[ord::get_db_block] findBTerm $name] getNet]
}

# the pin that drives an output port's value: the port buffer's input, or the port
proc port_source {name} {
  set buffer [port_buffer $name]
  if {$buffer ne "NULL"} {
    return [$buffer findITerm A]
  }
  return [[ord::get_db_block] findBTerm $name]
}

# move a pin to another net and drop a tie cell left without loads
proc reconnect {pin net} {
  set old [$pin getNet]
  $pin disconnect
  $pin connect $net
  if {$old ne "NULL" && [llength [$old getITerms]] + [llength [$old getBTerms]] == 1} {
    set driver [$old getFirstOutput]
    if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$driver getInst]
    }
  }
}

proc add_lockup {name data_net clock_net near} {
  set block [ord::get_db_block]
  set lockup [odb::dbInst_create $block $::lockup_master $name]
  [$lockup findITerm D] connect $data_net
  [$lockup findITerm CLK] connect $clock_net
  set output [odb::dbNet_create $block "${name}_q"]
  [$lockup findITerm Q] connect $output
  $lockup setLocation [[$near getBBox] xMin] [[$near getBBox] yMin]
  $lockup setPlacementStatus PLACED
  return $output
}

# port positions, with their buffers, handed out in the order of the targets
proc reorder_ports {names targets} {
  set block [ord::get_db_block]
  set slots {}
  foreach name $names {
    set bterm [$block findBTerm $name]
    set box [$bterm getBBox]
    set buffer [port_buffer $name]
    if {$buffer eq "NULL"} {
      utl::error FLW 9025 "$name has no port buffer"
    }
    lappend slots [list [expr {([$box xMin] + [$box xMax]) / 2}] [$buffer getLocation] [$buffer getOrient] \
      [$buffer getPlacementStatus]]
  }
  set slots [lsort -integer -index 0 $slots]
  set order [lsort -integer -index 1 [lmap name $names target $targets {list $name $target}]]
  foreach entry $order slot $slots {
    set name [lindex $entry 0]
    set buffer [port_buffer $name]
    place_pin -pin_name $name -layer M7 -location [list [ord::dbu_to_microns [lindex $slot 0]] 0] \
      -pin_size {0.032 0.5} -force_to_die_boundary
    $buffer setPlacementStatus PLACED
    $buffer setOrient [lindex $slot 2]
    $buffer setLocation {*}[lindex $slot 1]
    $buffer setPlacementStatus [lindex $slot 3]
  }
}

# scan flops by tree
set domains [dict create core_clk {} sample_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $domains $port]} {
    utl::error FLW 9020 "scan flop [$inst getName] is clocked from '$port'"
  }
  lassign [pin_point [$inst findITerm SI]] x y
  dict lappend domains $port [list $inst $x $y]
}

set chain_count 32
set total [expr {[llength [dict get $domains core_clk]] + [llength [dict get $domains sample_clk]]}]
if {$total < 2 * $chain_count} {
  utl::error FLW 9021 "$total scan flops for $chain_count chains"
}

# partitions' segments, from their instance names
set segments {}
foreach inst [$block getInsts] {
  if {[regexp {^u_segment([0-3])$} [$inst getName]] && [[$inst getMaster] getName] eq "cca_segment"} {
    dict set segments [string index [$inst getName] end] $inst
  }
}
if {[dict size $segments] != 4} {
  utl::error FLW 9022 "found [dict size $segments] partitions"
}

# Sample flops fill the last chains, so that chain 31 starts on a sample flop and chains 30
# and 31 enter partition 3 from sample-tree latches. The mode constraints and the sign-off
# crossing list name exactly these links.
set sizes {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend sizes [expr {(($chain + 1) * $total) / $chain_count - ($chain * $total) / $chain_count}]
}
set shares [lrepeat $chain_count {}]
set sample [lsort -integer -index 1 [dict get $domains sample_clk]]
for {set chain [expr {$chain_count - 1}]} {[llength $sample]} {incr chain -1} {
  set taken [expr {min([lindex $sizes $chain], [llength $sample])}]
  lset shares $chain [list sample_clk [lrange $sample end-[expr {$taken - 1}] end]]
  set sample [lrange $sample 0 end-$taken]
}

# core flops in vertical stripes from west to east, one a chain
set core [lsort -integer -index 1 [dict get $domains core_clk]]
set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set sample_share [expr {[llength [lindex $shares $chain]] ? [llength [lindex $shares $chain 1]] : 0}]
  set count [expr {[lindex $sizes $chain] - $sample_share}]
  set runs {}
  if {$count > 0} {
    lappend runs core_clk [lrange $core $first [expr {$first + $count - 1}]]
  }
  lset shares $chain [concat $runs [lindex $shares $chain]]
  incr first $count
}

# Pins move within their group, with their buffers: scan_out into the order of the
# partition pins that feed them, scan_in into the order of the stripes.
set stripe_centres {}
set segment_outputs {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set xs {}
  foreach {tree flops} [lindex $shares $chain] {
    lappend xs {*}[lmap entry $flops {lindex $entry 1}]
  }
  lappend stripe_centres [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] * $chain_count + $chain}]
  set segment [dict get $segments [expr {$chain / 8}]]
  lappend segment_outputs [expr {[lindex [pin_point [$segment findITerm "scan_out\[[expr {$chain % 8}]\]"]] 0] * $chain_count + $chain}]
}
set inputs {}
set outputs {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend inputs "scan_in\[$chain\]"
  lappend outputs "scan_out\[$chain\]"
}
reorder_ports $inputs $stripe_centres
reorder_ports $outputs $segment_outputs

# Each run is toured from its entry to its exit: up one half of the stripe and down the
# other, ending on the side of the exit, then improved by two-opt and or-opt on the wire
# that each link adds to the previous flop's QN net.
proc order_run {flops start_boxes exit_point} {
  array unset ::scan_cost
  array unset ::scan_boxes
  array unset ::scan_entry
  array unset ::scan_neighbours
  set names {}
  foreach entry $flops {
    lassign $entry inst x y
    set name [$inst getName]
    lappend names $name
    set ::scan_entry($name) [list $x $y]
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      lassign [pin_point $output] qx qy
      set ::scan_boxes($name) [list $qx $qy $qx $qy]
    } else {
      set ::scan_boxes($name) [net_boxes [$output getNet]]
    }
  }
  set ::scan_boxes(start) $start_boxes
  set ::scan_entry(start) {1000000000 1000000000}
  set ::scan_entry(end) $exit_point
  set ::scan_boxes(end) {1000000000 1000000000 1000000000 1000000000}

  set by_x [lsort -integer -index 1 $flops]
  set middle [expr {[llength $by_x] / 2}]
  set west [lrange $by_x 0 [expr {$middle - 1}]]
  set east [lrange $by_x $middle end]
  set entry_x [lindex $start_boxes 0]
  if {[lindex $exit_point 0] < $entry_x} {
    set halves [list $east $west]
  } else {
    set halves [list $west $east]
  }
  set order [list start]
  foreach entry [lsort -integer -index 2 [lindex $halves 0]] {
    lappend order [[lindex $entry 0] getName]
  }
  foreach entry [lsort -integer -decreasing -index 2 [lindex $halves 1]] {
    lappend order [[lindex $entry 0] getName]
  }
  lappend order end

  find_neighbours $names 10
  set ::scan_neighbours(start) [lrange [lsort -command {apply {{a b} {
    expr {[link_cost start $a] < [link_cost start $b] ? -1 : 1}}}} $names] 0 9]
  set order [improve_order $order 8]

  # A synchronizer's first stage never ends a run, since it would then drive the next
  # tree's latch as well as its second stage.
  set run [lrange $order 1 end-1]
  set last [expr {[llength $run] - 1}]
  for {set other [expr {$last - 1}]} {$other >= 0 && [string match *sync_meta* [lindex $run $last]]} {incr other -1} {
    if {![string match *sync_meta* [lindex $run $other]]} {
      set moved [lindex $run $last]
      lset run $last [lindex $run $other]
      lset run $other $moved
    }
  }
  return [list $run [chain_cost $order]]
}

set lengths {}
set latches 0
set estimate 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [port_net "scan_in\[$chain\]"]
  set segment [dict get $segments [expr {$chain / 8}]]
  set index [expr {$chain % 8}]
  set segment_input [$segment findITerm "scan_in\[$index\]"]
  set runs [lindex $shares $chain]

  set previous NULL
  set count 0
  foreach {tree flops} $runs {
    if {$previous ne "NULL"} {
      set net [add_lockup "scan_lockup_${chain}_tree" $net [[$previous findITerm CLK] getNet] $previous]
      incr latches
    }

    # a run that hands over to another tree aims at the middle of that tree's flops
    if {$tree eq [lindex $runs end-1]} {
      set exit_point [pin_point $segment_input]
    } else {
      set next [lindex $runs end]
      set exit_point [list [expr {[tcl::mathop::+ {*}[lmap entry $next {lindex $entry 1}]] / [llength $next]}] \
        [expr {[tcl::mathop::+ {*}[lmap entry $next {lindex $entry 2}]] / [llength $next]}]]
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      set start_boxes [net_boxes $net]
    } else {
      lassign [pin_point [$net getFirstOutput]] x y
      set start_boxes [list $x $y $x $y]
    }
    lassign [order_run $flops $start_boxes $exit_point] run cost
    set estimate [expr {$estimate + $cost}]

    foreach name $run {
      set inst [$block findInst $name]
      reconnect [$inst findITerm SI] $net
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "scan_chain_${chain}_${count}_[$inst getId]"]
      }
      set net [$output getNet]
      set previous $inst
      incr count
    }
  }

  # top tree to the partition's tree
  set net [add_lockup "scan_lockup_${chain}_segment" $net [[$previous findITerm CLK] getNet] $previous]
  incr latches
  reconnect $segment_input $net

  # the partition's segment ends in its own lockup latch
  set segment_out [[$segment findITerm "scan_out\[$index\]"] getNet]
  if {$segment_out eq "NULL"} {
    set segment_out [odb::dbNet_create $block "scan_segment_${chain}_out"]
    [$segment findITerm "scan_out\[$index\]"] connect $segment_out
  }
  reconnect [port_source "scan_out\[$chain\]"] $segment_out
  lappend lengths $count
}

global_connect
utl::info FLW 9023 "Scan: $chain_count chains with [lindex [lsort -integer $lengths] 0] to [lindex [lsort -integer $lengths] end] top flops each, $latches lockup latches."
utl::info FLW 9024 [format "Scan: %.0f um of links estimated from each scan_in buffer to its partition's scan_in." [ord::dbu_to_microns $estimate]]
