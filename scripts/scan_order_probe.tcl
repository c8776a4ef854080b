# openroad -exit -no_init scripts/scan_order_probe.tcl, with
#   CHECK_DB     the partition's routed database
#   CHAIN_ORDER  its chain order file, as scripts/scan_chains.tcl writes it
#
# Reads each chain of the partition and prices three orders of its flops
# with the cost that the partition's ECO re-stitch minimises (the distance
# from each scan input to the previous flop's QN net, flow/segment/scan_order.tcl):
#   present     the order in the database
#   eco         the ECO's own construction again: nearest neighbour from the
#               chain's scan_in net, then two-opt and or-opt, ends held
#   serpentine  down the west half of the chain's flops and up the east half,
#               as the first stitch runs, then the same two-opt and or-opt
# It changes nothing on disk. Any chain that it cannot read fails the run.

source [file join [file dirname [info script]] .. flow segment scan_order.tcl]

proc stop {text} {
  puts "FAIL scan_order_probe: $text"
  exit 1
}

foreach name {CHECK_DB CHAIN_ORDER} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
if {[catch {read_db $::env(CHECK_DB)}] || [set block [ord::get_db_block]] eq "NULL"} {
  stop "cannot read $::env(CHECK_DB)"
}
if {[catch {open $::env(CHAIN_ORDER)} file]} {
  stop "cannot read $::env(CHAIN_ORDER)"
}
# chain position instance cell ...; names keep their backslashes
set chains {}
while {[gets $file line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  lassign [split $line " "] chain position name cell
  if {$cell eq "port"} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    stop "$name of chain $chain is not in the database"
  }
  dict lappend chains $chain $inst
}
close $file
if {[dict size $chains] == 0} {
  stop "$::env(CHAIN_ORDER) lists no chain"
}

# the net behind each chain's scan input, through shift hold buffers
dict for {chain elements} $chains {
  set net [[[lindex $elements 0] findITerm SI] getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL" && [string match scan_hold* [[$driver getInst] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  dict set start_nets $chain $net
}

# Every scan input leaves its net, so that each QN net is priced without the
# link that it carries now. Shift hold buffers go with their links.
foreach inst [$block getInsts] {
  if {[string match scan_hold* [$inst getName]]} {
    [$inst findITerm A] disconnect
  }
}

proc link_lengths {order} {
  return [lmap from [lrange $order 0 end-1] to [lrange $order 1 end] {link_cost $from $to}]
}

set totals {present 0 eco 0 serpentine 0}
dict for {chain elements} $chains {
  array unset ::scan_cost
  array unset ::scan_boxes
  array unset ::scan_entry
  array unset ::scan_neighbours
  set latch [lindex $elements end]
  set flops [lrange $elements 0 end-1]
  if {![string match DLL* [[$latch getMaster] getName]]} {
    stop "chain $chain ends on [$latch getName], not on a lockup latch"
  }
  set start_net [dict get $start_nets $chain]
  foreach inst $flops {
    set ::scan_entry([$inst getName]) [pin_point [$inst findITerm SI]]
    [$inst findITerm SI] disconnect
  }
  set ::scan_entry(end) [pin_point [$latch findITerm D]]
  [$latch findITerm D] disconnect
  set ::scan_entry(start) {1000000000 1000000000}
  set ::scan_boxes(end) {1000000000 1000000000 1000000000 1000000000}
  set ::scan_boxes(start) [net_boxes $start_net]
  foreach inst $flops {
    set ::scan_boxes([$inst getName]) [net_boxes [[$inst findITerm QN] getNet]]
  }
  set names [lmap inst $flops {$inst getName}]
  find_neighbours $names 10
  set ::scan_neighbours(start) [lrange [lsort -command {apply {{a b} {
    expr {[link_cost start $a] < [link_cost start $b] ? -1 : 1}}}} $names] 0 9]

  set orders [dict create present [concat start $names end]]
  dict set orders eco [improve_order [concat [nearest_neighbour_order start $names] end] 8]
  set points [lsort -integer -index 1 [lmap name $names {list $name {*}$::scan_entry($name)}]]
  set middle [expr {[llength $points] / 2}]
  set down [lsort -integer -decreasing -index 2 [lrange $points 0 [expr {$middle - 1}]]]
  set up [lsort -integer -index 2 [lrange $points $middle end]]
  dict set orders serpentine [improve_order [concat start [lmap entry [concat $down $up] {lindex $entry 0}] end] 8]

  set line [format "chain %s, %d flops:" $chain [llength $names]]
  dict for {kind order} $orders {
    set lengths [link_lengths $order]
    set cost [tcl::mathop::+ {*}$lengths]
    set long [llength [lmap length $lengths {expr {$length > 20000 ? 1 : [continue]}}]]
    dict incr totals $kind $cost
    append line [format " %s %.0f um (%d links over 20 um, longest %.1f um);" $kind \
      [expr {$cost / 1000.0}] $long [expr {[tcl::mathfunc::max {*}$lengths] / 1000.0}]]
  }
  puts [string trimright $line ";"]
}
puts [format "scan_order_probe: %d chains, estimated scan branch present %.0f um, eco %.0f um, serpentine %.0f um" \
  [dict size $chains] [expr {[dict get $totals present] / 1000.0}] \
  [expr {[dict get $totals eco] / 1000.0}] [expr {[dict get $totals serpentine] / 1000.0}]]
