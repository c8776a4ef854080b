source $::env(TOP_FLOW_DIR)/scan_stitch.tcl

set block [ord::get_db_block]

# Repeaters that timing-driven global placement puts on long nets can land over a
# partition, and legalisation would then carry them into a vertical channel far from
# every cell that they serve. Each buffer or inverter over a partition goes to the
# centre of the cells on its nets instead.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend partitions [$inst getBBox]
  }
}

proc over_partition {inst partitions} {
  lassign [$inst getLocation] x y
  foreach box $partitions {
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}

set recentred 0
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master] || [$inst isFixed] ||
        ![over_partition $inst $partitions]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lassign [$other getAvgXY] found x y
          if {!$found} {
            lassign [[$other getInst] getLocation] x y
          }
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      incr recentred
    }
  }
}
set left 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {([string match BUF* $master] || [string match INV* $master]) && [over_partition $inst $partitions]} {
    incr left
  }
}
utl::info FLW 9035 "$recentred moves of buffers off the partitions, $left still over one"

# The port buffers are fixed only for global placement. From here on the resizer sizes
# them and the legaliser keeps them legal, since a fixed buffer that the resizer widens
# overlaps its neighbour.
set released 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || ![$net isDoNotTouch]} {
    continue
  }
  foreach iterm [$net getITerms] {
    [$iterm getInst] setPlacementStatus PLACED
    incr released
  }
}
utl::info FLW 9037 "$released port buffers released to the legaliser"
