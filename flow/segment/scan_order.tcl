proc is_repeater {master} {
  return [regexp {^(BUF|HB)} $master]
}

proc is_scan_input {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  return [expr {([string match SDF* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")}]
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

# the scan input that a net reaches through repeaters
proc next_scan_input {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_scan_input $iterm]} {
        lappend found $iterm
      } elseif {[is_repeater [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 920 "[$net getName] reaches [llength $found] scan inputs."
  }
  return [lindex $found 0]
}

# Repeaters whose only load is this scan input were added for the old order
# (shift hold, mostly). They go, and the input moves to the net in front of
# them. A port buffer stays.
proc strip_repeaters {iterm} {
  set removed 0
  while {1} {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
      break
    }
    set inst [$driver getInst]
    if {![is_repeater [[$inst getMaster] getName]]} {
      break
    }
    set input_net [[$inst findITerm A] getNet]
    if {$input_net eq "NULL" || [llength [$input_net getBTerms]]} {
      break
    }
    $iterm disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    $iterm connect $input_net
    incr removed
  }
  return $removed
}

# The wire that a new pin adds to a net is about its distance from the net's
# Steiner tree, taken here as the boxes between the pins' median point and
# each pin.
proc net_boxes {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [pin_point $iterm]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set middle [expr {[llength $points] / 2}]
  set centre_x [lindex $xs $middle]
  set centre_y [lindex $ys $middle]
  set boxes {}
  foreach point $points {
    lassign $point x y
    lappend boxes [expr {min($x, $centre_x)}] [expr {min($y, $centre_y)}] \
      [expr {max($x, $centre_x)}] [expr {max($y, $centre_y)}]
  }
  return $boxes
}

proc link_cost {from to} {
  if {[info exists ::scan_cost($from,$to)]} {
    return $::scan_cost($from,$to)
  }
  lassign $::scan_entry($to) x y
  set best inf
  foreach {x_low y_low x_high y_high} $::scan_boxes($from) {
    set distance [expr {max($x_low - $x, 0, $x - $x_high) + max($y_low - $y, 0, $y - $y_high)}]
    if {$distance < $best} {
      set best $distance
    }
  }
  set ::scan_cost($from,$to) $best
  return $best
}

proc chain_cost {order} {
  set total 0
  foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
    set total [expr {$total + [link_cost $from $to]}]
  }
  return $total
}

# candidates for each flop: the nearest flops of its chain, from a grid
proc find_neighbours {nodes count} {
  set cell 4000
  array unset ::scan_grid
  foreach node $nodes {
    lassign $::scan_entry($node) x y
    lappend ::scan_grid([expr {$x / $cell}],[expr {$y / $cell}]) $node
  }
  foreach node $nodes {
    lassign $::scan_entry($node) x y
    set grid_x [expr {$x / $cell}]
    set grid_y [expr {$y / $cell}]
    for {set radius 1} {$radius < 40} {incr radius} {
      set candidates {}
      for {set i [expr {$grid_x - $radius}]} {$i <= $grid_x + $radius} {incr i} {
        for {set j [expr {$grid_y - $radius}]} {$j <= $grid_y + $radius} {incr j} {
          if {[info exists ::scan_grid($i,$j)]} {
            lappend candidates {*}$::scan_grid($i,$j)
          }
        }
      }
      if {[llength $candidates] > 2 * $count} {
        break
      }
    }
    set scored {}
    foreach other $candidates {
      if {$other ne $node} {
        lassign $::scan_entry($other) other_x other_y
        lappend scored [list [expr {abs($other_x - $x) + abs($other_y - $y)}] $other]
      }
    }
    set ::scan_neighbours($node) [lmap entry [lrange [lsort -integer -index 0 $scored] 0 [expr {$count - 1}]] {lindex $entry 1}]
  }
}

# nearest neighbour from the chain's scan_in
proc nearest_neighbour_order {start nodes} {
  set order [list $start]
  set left [dict create]
  foreach node $nodes {
    dict set left $node 1
  }
  set current $start
  while {[dict size $left]} {
    set best ""
    set best_cost inf
    foreach node [dict keys $left] {
      if {[set cost [link_cost $current $node]] < $best_cost} {
        set best $node
        set best_cost $cost
      }
    }
    lappend order $best
    dict unset left $best
    set current $best
  }
  return $order
}

proc link_sums {order} {
  set forward [list 0]
  set backward [list 0]
  foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
    lappend forward [expr {[lindex $forward end] + [link_cost $from $to]}]
    lappend backward [expr {[lindex $backward end] + [link_cost $to $from]}]
  }
  return [list $forward $backward]
}

# Two-opt and or-opt passes, with the first and last element held. Costs are
# not symmetric, so a reversed run is priced link by link from prefix sums.
proc improve_order {order passes} {
  set count [llength $order]
  for {set pass 0} {$pass < $passes} {incr pass} {
    set gain 0

    # two-opt
    lassign [link_sums $order] forward backward
    for {set i 0} {$i < $count - 3} {incr i} {
      set a [lindex $order $i]
      set a_next [lindex $order [expr {$i + 1}]]
      if {![info exists ::scan_neighbours($a)]} {
        continue
      }
      foreach c $::scan_neighbours($a) {
        set j [lsearch -exact $order $c]
        if {$j <= $i + 1 || $j >= $count - 1} {
          continue
        }
        set c_next [lindex $order [expr {$j + 1}]]
        set before [expr {[link_cost $a $a_next] + [link_cost $c $c_next] \
          + [lindex $forward $j] - [lindex $forward [expr {$i + 1}]]}]
        set after [expr {[link_cost $a $c] + [link_cost $a_next $c_next] \
          + [lindex $backward $j] - [lindex $backward [expr {$i + 1}]]}]
        if {$after < $before} {
          set order [lreplace $order [expr {$i + 1}] $j {*}[lreverse [lrange $order [expr {$i + 1}] $j]]]
          set gain [expr {$gain + $before - $after}]
          lassign [link_sums $order] forward backward
          break
        }
      }
    }

    # or-opt: runs of one to three flops moved beside a neighbour
    for {set length 1} {$length <= 3} {incr length} {
      for {set first 1} {$first + $length < $count} {incr first} {
        set last [expr {$first + $length - 1}]
        set before_run [lindex $order [expr {$first - 1}]]
        set after_run [lindex $order [expr {$last + 1}]]
        set head [lindex $order $first]
        set tail [lindex $order $last]
        set saved [expr {[link_cost $before_run $head] + [link_cost $tail $after_run] - [link_cost $before_run $after_run]}]
        set best_gain 0
        set best_position -1
        foreach c $::scan_neighbours($head) {
          set k [lsearch -exact $order $c]
          if {$k < 0 || ($k >= $first - 1 && $k <= $last) || $k >= $count - 1} {
            continue
          }
          set u [lindex $order $k]
          set v [lindex $order [expr {$k + 1}]]
          set run_gain [expr {$saved - [link_cost $u $head] - [link_cost $tail $v] + [link_cost $u $v]}]
          if {$run_gain > $best_gain} {
            set best_gain $run_gain
            set best_position $k
          }
        }
        if {$best_position >= 0} {
          set run [lrange $order $first $last]
          set order [lreplace $order $first $last]
          set position [expr {$best_position < $first ? $best_position : $best_position - $length}]
          set order [linsert $order [expr {$position + 1}] {*}$run]
          set gain [expr {$gain + $best_gain}]
        }
      }
    }

    if {$gain < 1000} {
      break
    }
  }
  return $order
}
