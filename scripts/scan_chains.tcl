# openroad -exit -no_init scripts/scan_chains.tcl, with
#   CHECK_DB        the level's database
#   CHAIN_ORDER     the chain order file to write
#   SEGMENT_CHAINS  at the top, the partition's own chain order file
#   ROUTE_GUIDE     before detailed routing, the global route's guides, for an
#                   estimate of the scan wire
#   BRANCH_REPORT   optional: a file to list every scan-only net and every
#                   shared net's scan branch, one line each, in um
# Each check prints one PASS or FAIL line; any failure exits with 1.

set failures 0
proc verdict {passed name text} {
  if {$passed} {
    puts "PASS $name: $text"
  } else {
    puts "FAIL $name: $text"
    incr ::failures
  }
}

proc stop {text} {
  puts "FAIL read: $text"
  exit 1
}

proc first_items {items} {
  set shown [lrange $items 0 4]
  if {[llength $items] > 5} {
    lappend shown "and [expr {[llength $items] - 5}] more"
  }
  return [join $shown {; }]
}

foreach name {CHECK_DB CHAIN_ORDER} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
set database $::env(CHECK_DB)
if {![file readable $database] || [catch {read_db $database} message]} {
  stop "cannot read $database"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$database holds no block"
}
set design [$block getName]
set microns [$block getDbUnitsPerMicron]

# level
set segments {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cca_segment"} {
    dict set segments [$inst getName] $inst
  }
}
set is_top [expr {[dict size $segments] > 0}]
set chain_count [expr {$is_top ? 32 : 8}]
if {[info exists ::env(SCAN_CHAIN_COUNT)]} {
  set chain_count $::env(SCAN_CHAIN_COUNT)
}

# cell roles
proc is_scan_flop {master} {
  return [string match SDF* $master]
}
proc is_latch {master} {
  return [regexp {^(DLL|DHL)x} $master]
}
proc is_register {master} {
  return [regexp {^(DFF|SDF|DLL|DHL|ASYNC_DFF)} $master]
}
proc repeater_polarity {master} {
  if {[regexp {^(BUF|HB)} $master]} {
    return 0
  }
  if {[regexp {^(INV|CKINV)} $master]} {
    return 1
  }
  return -1
}

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return "?unconnected"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$inverted ? "~" : ""}][$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "?[$net getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set polarity [repeater_polarity $master]
    if {$polarity < 0} {
      return "?[$net getName]"
    }
    set inverted [expr {$inverted ^ $polarity}]
    set net [[$inst findITerm A] getNet]
  }
  return "?[$net getName]"
}

# The scan inputs that a net reaches, through repeaters. Each is a list of
# kind, object and the polarity of the path to it. A functional gate ends the
# search, so that a bit on a functional net is never taken for a chain's.
proc scan_sinks {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    lassign [lindex $queue 0] net polarity
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm $polarity]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[is_scan_flop $master] && $pin eq "SI"} {
        lappend found [list flop $inst $polarity]
      } elseif {[is_latch $master] && $pin eq "D"} {
        lappend found [list latch $inst $polarity]
      } elseif {$master eq "cca_segment" && [string match scan_in* $pin]} {
        lappend found [list segment $iterm $polarity]
      } elseif {[set step [repeater_polarity $master]] >= 0} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {$polarity ^ $step}]]
      }
    }
  }
  return $found
}

# Loads of a net, through repeaters, that are not on a chain. The shift-only
# exceptions from a scan input or lockup latch rest on there being none.
proc functional_loads {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {([is_scan_flop $master] && $pin eq "SI") || ([is_latch $master] && $pin eq "D") ||
          ($master eq "cca_segment" && [string match scan_in* $pin])} {
        continue
      }
      if {[repeater_polarity $master] >= 0} {
        lappend queue [[$inst findITerm Y] getNet]
        continue
      }
      lappend found "[$inst getName]/$pin"
    }
  }
  return $found
}

# partition segments from the partition's own chain order
set segment_chains {}
if {$is_top} {
  if {![info exists ::env(SEGMENT_CHAINS)] || ![file readable $::env(SEGMENT_CHAINS)]} {
    stop "no readable chain order of the partition in SEGMENT_CHAINS"
  }
  set file [open $::env(SEGMENT_CHAINS)]
  while {[gets $file line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 8} {
      stop "unreadable line in $::env(SEGMENT_CHAINS): $line"
    }
    lassign $fields chain position name cell clock_net tree inverting count
    if {$inverting ni {yes no} || ![string is integer -strict $count]} {
      stop "unreadable line in $::env(SEGMENT_CHAINS): $line"
    }
    if {![dict exists $segment_chains $chain]} {
      dict set segment_chains $chain [dict create flops 0 polarity 0 last {} last_flop {}]
    }
    dict with segment_chains $chain {
      incr flops $count
      set polarity [expr {$polarity ^ ($inverting eq "yes")}]
      if {$cell ne "port"} {
        set last $cell
      }
      if {[is_scan_flop $cell]} {
        set last_flop $name
      }
    }
  }
  close $file
  if {[dict size $segment_chains] != 8} {
    stop "$::env(SEGMENT_CHAINS) holds [dict size $segment_chains] segments, not 8"
  }
}

# trace every chain
set chains {}
set on_chain {}
set trace_errors {}
set link_errors {}
set links 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set start [$block findBTerm "scan_in\[$chain\]"]
  if {$start eq "NULL"} {
    lappend trace_errors "no port scan_in\[$chain\]"
    continue
  }
  set elements {}
  set element [list port $start 0]
  set end ""
  set net [$start getNet]
  set name [$start getName]
  while {1} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      set targets {}
      foreach sink $sinks {
        lappend targets [[lindex $sink 1] getName]
      }
      set reason [expr {[llength $sinks] ? "a fork to [join $targets {, }]" : "nothing"}]
      lappend trace_errors "chain $chain ends after $name in $reason"
      break
    }
    lassign [lindex $sinks 0] kind object polarity
    if {[lindex $element 0] in {port latch} || $kind eq "segment"} {
      foreach load [functional_loads $net] {
        lappend link_errors "$name to $load"
      }
      incr links
    }
    lset element 2 [expr {[lindex $element 2] ^ $polarity}]
    lappend elements $element
    if {$kind eq "port"} {
      set end [$object getName]
      lappend elements [list end $object 0]
      break
    }
    set name [$object getName]
    if {[dict exists $on_chain $name]} {
      lappend trace_errors "chain $chain reaches $name a second time"
      set end ""
      break
    }
    dict set on_chain $name $chain
    switch $kind {
      flop {
        set element [list flop $object 1]
        set net [[$object findITerm QN] getNet]
      }
      latch {
        set element [list latch $object 0]
        set net [[$object findITerm Q] getNet]
      }
      segment {
        set inst [$object getInst]
        regexp {\[(\d+)\]} [[$object getMTerm] getName] -> index
        set name "[$inst getName]/$index"
        dict set on_chain $name $chain
        set element [list segment $inst [dict get $segment_chains $index polarity] $index]
        set net [[$inst findITerm "scan_out\[$index\]"] getNet]
      }
    }
  }
  dict set chains $chain [dict create elements $elements end $end]
}

# chain order file, one line an element
set rows {}
set file [open $::env(CHAIN_ORDER) w]
puts $file "# $design from [file tail $database]"
puts $file "# chain position instance cell clock_net tree inverting flops"
dict for {chain record} $chains {
  set position 0
  foreach element [dict get $record elements] {
    lassign $element kind object inverting index
    set flops 0
    set clock_net -
    set tree -
    switch $kind {
      port - end {
        set name [$object getName]
        set cell port
      }
      segment {
        set name "[$object getName]/scan_in\[$index\]"
        set cell cca_segment
        set clock_pin [$object findITerm core_clk]
        set clock_net [[$clock_pin getNet] getName]
        set tree [$object getName]
        set flops [dict get $segment_chains $index flops]
      }
      default {
        set name [$object getName]
        set cell [[$object getMaster] getName]
        set clock_pin [$object findITerm CLK]
        set clock_net [expr {[$clock_pin getNet] eq "NULL" ? "-" : [[$clock_pin getNet] getName]}]
        set tree [clock_root $clock_pin]
        set flops [expr {$kind eq "flop"}]
      }
    }
    set row [list $chain $position $name $cell $clock_net $tree [expr {$inverting ? "yes" : "no"}] $flops]
    lappend rows [concat $row [list $kind $index]]
    puts $file [join $row " "]
    incr position
  }
}
close $file

# every chain from its scan_in to its scan_out
set reached 0
foreach chain [dict keys $chains] {
  if {[dict get $chains $chain end] eq "scan_out\[$chain\]"} {
    incr reached
  } elseif {[dict get $chains $chain end] ne ""} {
    lappend trace_errors "chain $chain ends on [dict get $chains $chain end]"
  }
}
set missed {}
foreach inst [$block getInsts] {
  if {[is_scan_flop [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
    lappend missed [$inst getName]
  }
}
foreach index [dict keys $segment_chains] {
  foreach name [dict keys $segments] {
    if {![dict exists $on_chain $name/$index]} {
      lappend missed "$name segment $index"
    }
  }
}
verdict [expr {$reached == $chain_count && ![llength $trace_errors]}] chains \
  "$reached of $chain_count chains reach their scan_out[expr {[llength $trace_errors] ? ": [first_items $trace_errors]" : ""}]"
verdict [expr {![llength $missed] && [dict size $on_chain]}] coverage \
  "[dict size $on_chain] scan elements on chains, [llength $missed] scan flops or segments on none[expr {[llength $missed] ? ": [first_items $missed]" : ""}]"
verdict [expr {$links > 0 && ![llength $link_errors]}] scan_only_links \
  "$links links from a scan input or lockup latch, or into a partition, [llength $link_errors] with a functional load[expr {[llength $link_errors] ? ": [first_items $link_errors]" : ""}]"

# balance over the whole boundary chain
set lengths {}
foreach row $rows {
  lassign $row chain position name cell clock_net tree inverting flops
  dict incr lengths $chain $flops
}
set counts [lsort -integer [dict values $lengths]]
if {[llength $counts] == $chain_count && [lindex $counts 0] > 0} {
  set shortest [lindex $counts 0]
  set longest [lindex $counts end]
  set spread [expr {100.0 * ($longest - $shortest) / $shortest}]
  verdict [expr {$longest <= 1.02 * $shortest}] balance \
    [format "%d chains of %d to %d flops, longest %.2f%% over shortest (limit 2%%)" $chain_count $shortest $longest $spread]
} else {
  verdict 0 balance "lengths known for [llength $counts] of $chain_count chains"
}

# A lockup latch, transparent while the launching clock is low, must follow
# the last flop before each change of tree. A partition's scan_out feeds the
# parent's tree, so there the port counts as a change too.
set lockup_errors {}
set sync_errors {}
set crossings 0
proc end_of_run {chain name} {
  if {[string match *sync_meta* $name]} {
    lappend ::sync_errors "chain $chain: $name"
  }
}
set chain -1
foreach row $rows {
  lassign $row row_chain position name cell clock_net tree inverting flops kind index
  if {$row_chain != $chain} {
    set chain $row_chain
    set flop_tree ""
    set last_flop ""
    set latched 0
  }
  switch $kind {
    flop - segment {
      if {$flop_tree ne "" && $tree ne $flop_tree} {
        incr crossings
        if {!$latched} {
          lappend lockup_errors "chain $chain: $last_flop ($flop_tree) to $name ($tree) without a lockup latch"
        }
      }
      if {$kind eq "segment"} {
        set segment [dict get $segment_chains $index]
        set last_flop "$name [dict get $segment last_flop]"
        set latched [string match DLL* [dict get $segment last]]
        if {!$latched} {
          lappend lockup_errors "chain $chain: segment $index of $name ends in [dict get $segment last], not a lockup latch"
        }
      } else {
        set last_flop $name
        set latched 0
      }
      set flop_tree $tree
    }
    latch {
      if {![string match DLL* $cell]} {
        lappend lockup_errors "chain $chain: $name is $cell, which is open while the clock is high"
      } elseif {$tree ne $flop_tree} {
        lappend lockup_errors "chain $chain: lockup latch $name is on $tree, the flop before it on $flop_tree"
      } else {
        set latched 1
      }
      end_of_run $chain $last_flop
    }
    end {
      if {!$is_top} {
        incr crossings
        if {!$latched} {
          lappend lockup_errors "chain $chain: $last_flop ($flop_tree) to $name without a lockup latch"
        }
      }
      end_of_run $chain $last_flop
    }
  }
  if {[string index $tree 0] eq "?"} {
    lappend lockup_errors "chain $chain: clock of $name not traced to a port ([string range $tree 1 end])"
  }
}
verdict [expr {![llength $lockup_errors] && $crossings}] lockup \
  "$crossings changes of clock tree[expr {[llength $lockup_errors] ? ", faults: [first_items $lockup_errors]" : ", each after a lockup latch on the launching tree"}]"
verdict [expr {![llength $sync_errors]}] synchronizer_end \
  "[expr {[llength $sync_errors] ? "runs ending on a synchronizer's first stage: [first_items $sync_errors]" : "no run of a chain ends on a synchronizer's first stage"}]"

# TAP and reset synchronizers stay off the chains
set tap 0
set reset_sync 0
set scanned {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![is_register $master]} {
    continue
  }
  set name [$inst getName]
  set clock_pin [$inst findITerm CLK]
  set root [expr {$clock_pin eq "NULL" ? "" : [clock_root $clock_pin]}]
  set is_tap [expr {$root eq "tck" || [string match u_tap/* $name] || [string match u_tap.* $name]}]
  set reset_pin [$inst findITerm RESETN]
  set is_reset_sync [expr {[regexp {sync_(meta|out)} $name] && $reset_pin ne "NULL" && [$reset_pin getNet] ne "NULL"}]
  incr tap $is_tap
  incr reset_sync $is_reset_sync
  if {($is_tap || $is_reset_sync) && [dict exists $on_chain $name]} {
    lappend scanned $name
  }
}
if {$is_top} {
  verdict [expr {$tap > 0 && $reset_sync > 0 && ![llength $scanned]}] unscanned \
    "$tap TAP registers and $reset_sync reset synchronizer stages, [llength $scanned] on a chain[expr {[llength $scanned] ? ": [first_items $scanned]" : ""}]"
} else {
  verdict [expr {![llength $scanned]}] unscanned \
    "the partition holds $tap TAP registers and $reset_sync reset synchronizer stages, [llength $scanned] on a chain"
}

# Scan-only nets carry nothing but scan: their loads are scan inputs, lockup
# latches, scan ports or repeaters towards them. Where a scan input hangs on a
# functional net, the routed wire that serves only scan pins counts as well.
proc scan_load {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {([is_scan_flop $master] && $pin eq "SI") || ([is_latch $master] && $pin eq "D")
      || ($master eq "cca_segment" && [string match scan_in* $pin])} {
    return 1
  }
  return [expr {[repeater_polarity $master] >= 0 && [scan_only_net [[$inst findITerm Y] getNet]]}]
}
set scan_only {}
proc scan_only_net {net} {
  if {$net eq "NULL"} {
    return 0
  }
  if {[dict exists $::scan_only $net]} {
    return [dict get $::scan_only $net]
  }
  dict set ::scan_only $net 0
  set result 1
  set loads 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr loads
      if {![string match scan_out* [$bterm getName]]} {
        set result 0
      }
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    if {![scan_load $iterm]} {
      set result 0
    }
  }
  set result [expr {$result && $loads > 0}]
  dict set ::scan_only $net $result
  return $result
}
# routed wire of a net as edges between nodes named layer,x,y
proc wire_graph {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set edges {}
  set nodes {}
  set junctions {}
  set current ""
  set layer ""
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set current ""
    } elseif {$op == $::odb::dbWireDecoder_JUNCTION} {
      set layer [[$decoder getLayer] getName]
      set current [dict get $junctions [$decoder getJunctionValue]]
    } elseif {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      set node "$layer,$x,$y"
      if {$current ne "" && $current ne $node} {
        lappend edges [list $current $node]
      }
      set current $node
      dict set nodes $node 1
      dict set junctions [$decoder getJunctionId] $node
    } elseif {$op in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
      set via [expr {$op == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set bottom [[$via getBottomLayer] getName]
      set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
      lassign [split $current ,] - x y
      set node "$layer,$x,$y"
      lappend edges [list $current $node]
      set current $node
      dict set nodes $node 1
      dict set junctions [$decoder getJunctionId] $node
    }
  }

  # A path may end on the middle of another, so every segment is cut at the
  # nodes that lie on it.
  set on_layer {}
  foreach node [dict keys $nodes] {
    dict lappend on_layer [lindex [split $node ,] 0] $node
  }
  set lengths {}
  set adjacency {}
  foreach edge $edges {
    lassign [split [lindex $edge 0] ,] layer ax ay
    lassign [split [lindex $edge 1] ,] other_layer bx by
    set points $edge
    if {$layer eq $other_layer} {
      foreach node [dict get $on_layer $layer] {
        lassign [split $node ,] - x y
        if {($ax == $bx && $x == $ax && $y > min($ay, $by) && $y < max($ay, $by))
            || ($ay == $by && $y == $ay && $x > min($ax, $bx) && $x < max($ax, $bx))} {
          lappend points $node
        }
      }
      set ordered {}
      foreach node $points {
        lassign [split $node ,] - x y
        lappend ordered [list [expr {abs($x - $ax) + abs($y - $ay)}] $node]
      }
      set points {}
      foreach entry [lsort -integer -index 0 $ordered] {
        lappend points [lindex $entry 1]
      }
    }
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
      set key [lsort [list $from $to]]
      if {$from eq $to || [dict exists $lengths $key]} {
        continue
      }
      lassign [split $from ,] - fx fy
      lassign [split $to ,] - tx ty
      dict set lengths $key [expr {abs($fx - $tx) + abs($fy - $ty)}]
      dict lappend adjacency $from $to
      dict lappend adjacency $to $from
    }
  }
  return [list $lengths $adjacency]
}

# Wire that reaches only scan pins: loose ends are trimmed first, then every
# end that no functional pin holds. Returns the length, or -1 where a pin
# touches no node of the wire.
proc scan_branch {net} {
  lassign [wire_graph $net] lengths adjacency
  set shapes {}
  foreach iterm [$net getITerms] {
    set kind [expr {[scan_load $iterm] ? "scan" : "functional"}]
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      lappend shapes [list $iterm $kind [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  foreach bterm [$net getBTerms] {
    set kind [expr {[string match scan_out* [$bterm getName]] ? "scan" : "functional"}]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list $bterm $kind [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set pin_nodes {}
  set functional {}
  set touched {}
  foreach node [dict keys $adjacency] {
    lassign [split $node ,] layer x y
    foreach shape $shapes {
      lassign $shape owner kind shape_layer x_low y_low x_high y_high
      if {$layer eq $shape_layer && $x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high} {
        dict set pin_nodes $node 1
        dict set touched $owner 1
        if {$kind eq "functional"} {
          dict set functional $node 1
        }
      }
    }
  }
  if {[dict size $touched] != [llength [$net getITerms]] + [llength [$net getBTerms]]} {
    return -1
  }

  foreach keep [list $pin_nodes $functional] {
    set removed 0
    set queue {}
    dict for {node neighbours} $adjacency {
      if {[llength $neighbours] == 1} {
        lappend queue $node
      }
    }
    while {[llength $queue]} {
      set node [lindex $queue end]
      set queue [lrange $queue 0 end-1]
      if {![dict exists $adjacency $node] || [dict exists $keep $node] || [llength [dict get $adjacency $node]] != 1} {
        continue
      }
      set other [lindex [dict get $adjacency $node] 0]
      incr removed [dict get $lengths [lsort [list $node $other]]]
      dict unset adjacency $node
      set rest [dict get $adjacency $other]
      set rest [lreplace $rest [lsearch -exact $rest $node] [lsearch -exact $rest $node]]
      dict set adjacency $other $rest
      if {[llength $rest] == 1} {
        lappend queue $other
      }
    }
  }
  return $removed
}

# Where a scan input hangs on a functional net, the wire that serves it alone
# is taken before routing as its distance to the nearest other pin.
proc branch_estimate {net} {
  set scan_points {}
  set other_points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    if {[$iterm isInputSignal] && [scan_load $iterm]} {
      lappend scan_points [list $x $y]
    } else {
      lappend other_points [list $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend other_points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set total 0
  foreach point $scan_points {
    lassign $point x y
    set nearest -1
    foreach other $other_points {
      set distance [expr {abs([lindex $other 0] - $x) + abs([lindex $other 1] - $y)}]
      if {$nearest < 0 || $distance < $nearest} {
        set nearest $distance
      }
    }
    incr total [expr {max($nearest, 0)}]
  }
  return $total
}

set routed 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    incr routed
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
set base [file tail $database]

# Lengths come from the detailed route, or before it from the global route
# when its guides are given (ROUTE_GUIDE); the latter is an estimate.
set source ""
if {$routed} {
  set source routed
} elseif {[info exists ::env(ROUTE_GUIDE)]} {
  if {![file readable $::env(ROUTE_GUIDE)] || [catch {read_guides $::env(ROUTE_GUIDE)} message]} {
    stop "cannot read the route guides $::env(ROUTE_GUIDE)"
  }
  set source global
}

# length of every net, in um, from the router's own report
set wire_lengths {}
if {$source ne ""} {
  close [file tempfile wire_report]
  suppress_message GRT 239
  suppress_message GRT 240
  suppress_message GRT 241
  report_wire_length -net * [expr {$source eq "routed" ? "-detailed_route" : "-global_route"}] -file $wire_report
  set report [open $wire_report]
  while {[gets $report line] >= 0} {
    if {[regexp {^(drt|grt): (\S+) ([0-9.eE+-]+) } $line -> tool net_name length]} {
      dict set wire_lengths $net_name $length
    }
  }
  close $report
  file delete $wire_report
}

set branch_report ""
if {[info exists ::env(BRANCH_REPORT)]} {
  if {[catch {open $::env(BRANCH_REPORT) w} branch_report]} {
    stop "cannot write $::env(BRANCH_REPORT)"
  }
  puts $branch_report "# $design from [file tail $database]: kind net length_um pins"
}
proc report_branch {kind net length} {
  if {$::branch_report ne ""} {
    puts $::branch_report [format "%s %s %.3f %d" $kind [$net getName] $length \
      [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]]
  }
}

set signal_length 0.0
set clock_length 0.0
set scan_length 0.0
set scan_nets 0
set branch_length 0.0
set branch_nets 0
set unread {}
set local_nets 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND} || $source eq "" || ($source eq "routed" && [$net getWire] eq "NULL")} {
    continue
  }
  if {[dict exists $wire_lengths [$net getName]]} {
    set length [dict get $wire_lengths [$net getName]]
  } elseif {$source eq "global" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    # a net inside one routing cell has no global route
    set length 0.0
    incr local_nets
  } elseif {$source eq "global"} {
    continue
  } else {
    lappend unread [$net getName]
    continue
  }
  if {$type eq "CLOCK"} {
    set clock_length [expr {$clock_length + $length}]
    continue
  }
  set signal_length [expr {$signal_length + $length}]
  if {[scan_only_net $net]} {
    set scan_length [expr {$scan_length + $length}]
    incr scan_nets
    report_branch scan_only $net $length
    continue
  }
  set has_scan 0
  foreach iterm [$net getITerms] {
    if {[scan_load $iterm]} {
      set has_scan 1
    }
  }
  if {!$has_scan} {
    continue
  }
  set branch [expr {$source eq "routed" ? [scan_branch $net] : [branch_estimate $net]}]
  if {$branch < 0} {
    lappend unread [$net getName]
    continue
  }
  set branch_length [expr {$branch_length + double($branch) / $microns}]
  incr branch_nets
  report_branch branch $net [expr {double($branch) / $microns}]
}

if {$branch_report ne ""} {
  close $branch_report
}

proc share {scan signal} {
  return [expr {$signal > 0 ? 100.0 * $scan / $signal : 0.0}]
}
set level_text [format \
  "%s: scan-only nets %.0f um (%d nets) and scan branches of shared nets %.0f um (%d nets) of %.0f um of signal wire, %.2f%%; clock wire %.0f um aside" \
  $design $scan_length $scan_nets $branch_length $branch_nets $signal_length \
  [share [expr {$scan_length + $branch_length}] $signal_length] $clock_length]
if {$source eq "global"} {
  append level_text [format "; global route, with branches estimated from placement and %d nets inside one routing cell counted as 0" $local_nets]
}

# The 4% target holds over the whole design, each partition instance counted
# with its own wire. The partition's figures travel in its chain order file.
set measured [expr {$source ne "" && ![llength $unread] && $signal_length > 0 && ($source eq "global" || ![llength $unrouted])}]
if {$source eq "" && [regexp {^(5_2|5_3|5_route|6_)} $base]} {
  verdict 0 wire_length "$base holds no routed wire"
} elseif {$source eq ""} {
  puts "N/A wire_length: $base is not routed"
} elseif {!$measured} {
  verdict 0 wire_length "[llength $unrouted] nets without a routed wire ([first_items $unrouted]), [llength $unread] not measured ([first_items $unread])"
} elseif {!$is_top} {
  set file [open $::env(CHAIN_ORDER) a]
  puts $file [format "# wire %s signal %.1f scan_only %.1f branches %.1f" $source $signal_length $scan_length $branch_length]
  close $file
  puts "INFO wire_length: $level_text; judged over the whole design at the top"
} else {
  set partition_wire {}
  set file [open $::env(SEGMENT_CHAINS)]
  while {[gets $file line] >= 0} {
    if {[regexp {^# wire (\S+) signal ([0-9.]+) scan_only ([0-9.]+) branches ([0-9.]+)$} $line -> stage signal scan branches]} {
      set partition_wire [list $stage $signal $scan $branches]
    }
  }
  close $file
  puts "INFO wire_length: $level_text"
  if {![llength $partition_wire]} {
    verdict 0 wire_length "$::env(SEGMENT_CHAINS) holds no wire figures of the partition, so the whole design cannot be judged"
  } else {
    lassign $partition_wire stage signal scan branches
    set copies [dict size $segments]
    puts [format "INFO wire_length: cca_segment (%s): scan-only nets %.0f um and scan branches %.0f um of %.0f um of signal wire, %.2f%%, counted %d times" \
      $stage $scan $branches $signal [share [expr {$scan + $branches}] $signal] $copies]
    set whole_scan [expr {$scan_length + $branch_length + $copies * ($scan + $branches)}]
    set whole_signal [expr {$signal_length + $copies * $signal}]
    set whole [share $whole_scan $whole_signal]
    set text [format "whole design: %.0f um of scan wire in %.0f um of signal wire, %.2f%% (limit 4%%)" $whole_scan $whole_signal $whole]
    if {$source ne "routed" || $stage ne "routed"} {
      append text ", not both routed"
    }
    verdict [expr {$whole <= 4.0}] wire_length $text
  }
}

puts "chain order of $design written to $::env(CHAIN_ORDER)"
if {$failures} {
  puts "scan_chains: $failures checks fail on $base"
  exit 1
}
puts "scan_chains: every check passes on $base"
