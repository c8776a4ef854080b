proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# Every hook derives the same geometry from the partition's abstract and, once the
# floorplan exists, from the notch corner of the die polygon.
proc top_plan {} {
  set block [ord::get_db_block]
  set plan [dict create]

  set segment [[ord::get_db] findMaster cca_segment]
  set w [um [$segment getWidth]]
  set h [um [$segment getHeight]]
  set channel $::env(TOP_CHANNEL_MAX)

  # partitions' x on a common multiple of the site and the M3 and M5 pitches
  set column 0.432
  set row_height 0.27
  set p2_x [snap_down [expr {$w + $channel}] $column]
  set p3_x [snap_down [expr {$p2_x + $w + $channel}] $column]
  set notch_y [snap_down [expr {$h + $channel}] $row_height]

  dict set plan w $w
  dict set plan h $h
  dict set plan p2_x $p2_x
  dict set plan p3_x $p3_x
  dict set plan notch_y $notch_y
  dict set plan height [expr {2 * $notch_y}]
  dict set plan column $column
  dict set plan row_height $row_height

  set points [[$block getDieAreaPolygon] getPoints]
  set box [$block getDieArea]
  for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    set x [$point getX]
    set y [$point getY]
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      dict set plan notch_x [um $x]
      dict set plan width [um [$box dx]]
    }
  }
  return $plan
}

proc segment_location {plan index} {
  switch $index {
    0 { return [list 0 [dict get $plan notch_y] MX] }
    1 { return [list 0 0 R0] }
    2 { return [list [dict get $plan p2_x] 0 R0] }
    3 { return [list [dict get $plan p3_x] 0 R0] }
  }
}

proc notch_box {plan} {
  return [list [dict get $plan notch_x] [dict get $plan notch_y] \
    [dict get $plan width] [dict get $plan height]]
}

# Positions (um) of the tracks of a layer between two x or y values, leaving out those
# that a supply strap of that layer covers, with two tracks of clearance. Only straps that
# start within 5 um of the pins' edge count (the south edge for M7, the west edge for M4).
# The top's own area carries twice as many M7 straps as P2, under which the south pins sit.
proc free_tracks {layer_name low high offset pitch} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set reach [ord::microns_to_dbu 5.0]
  set vertical [expr {[[[ord::get_db_tech] findLayer $layer_name] getDirection] eq "VERTICAL"}]
  set clearance [expr {2 * $pitch}]
  set blocked [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        if {($vertical && [$box yMin] > [$die yMin] + $reach) ||
            (!$vertical && [$box xMin] > [$die xMin] + $reach)} {
          continue
        }
        if {$vertical} {
          dict set blocked [list [um [$box xMin]] [um [$box xMax]]] 1
        } else {
          dict set blocked [list [um [$box yMin]] [um [$box yMax]]] 1
        }
      }
    }
  }
  set tracks {}
  for {set track [expr {int(ceil(($low - $offset) / $pitch))}]} {$offset + $track * $pitch <= $high} {incr track} {
    set position [expr {$offset + $track * $pitch}]
    set free 1
    foreach span [dict keys $blocked] {
      if {$position > [lindex $span 0] - $clearance && $position < [lindex $span 1] + $clearance} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend tracks $position
    }
  }
  return $tracks
}
