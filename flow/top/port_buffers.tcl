source $::env(TOP_FLOW_DIR)/plan.tcl

# The south pins sit over P2, where no row is. Each port buffer goes to one row in the
# middle of the channel, straight north of its pin, so that the pin's M7 wire runs over
# P2 and the buffer drives the short hop into the elbow. Ports that the placer left
# without a buffer (scan outputs, which the chains feed straight from a partition) get one.
set plan [top_plan]
set block [ord::get_db_block]
set middle [ord::microns_to_dbu [expr {([dict get $plan h] + [dict get $plan notch_y]) / 2.0}]]
set row NULL
foreach candidate [$block getRows] {
  set box [$candidate getBBox]
  if {[$box xMin] < [ord::microns_to_dbu [dict get $plan w]] && [$box xMax] > [ord::microns_to_dbu [dict get $plan notch_x]] &&
      ($row eq "NULL" || abs([$box yMin] - $middle) < abs([[$row getBBox] yMin] - $middle))} {
    set row $candidate
  }
}
if {$row eq "NULL"} {
  utl::error FLW 9031 "no row crosses the channel under the top's region"
}
set site_width [[$row getSite] getWidth]
set origin [[$row getBBox] xMin]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]

proc port_buffer {bterm} {
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set moved 0
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [[$bterm getBBox] yMin] != [[$block getDieArea] yMin]} {
    continue
  }
  set buffer [port_buffer $bterm]
  if {$buffer eq "NULL"} {
    # The port keeps its own net, so that the netlist names it after the
    # port, and the cells move to a new net on the buffer's far side.
    set buffer [odb::dbInst_create $block $buffer_master "port_buffer_[$bterm getId]"]
    set inside [odb::dbNet_create $block "port_[$bterm getId]_inside"]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inside
    }
    if {[$bterm getIoType] eq "OUTPUT"} {
      [$buffer findITerm A] connect $inside
      [$buffer findITerm Y] connect $net
    } else {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inside
    }
    incr added
  }
  if {[$buffer isFixed]} {
    continue
  }
  set pin_x [expr {([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2}]
  set x [expr {$origin + (($pin_x - [[$buffer getMaster] getWidth] / 2 - $origin) / $site_width) * $site_width}]
  $buffer setOrient [$row getOrient]
  $buffer setLocation $x [[$row getBBox] yMin]
  $buffer setPlacementStatus PLACED
  incr moved
}
global_connect
utl::info FLW 9030 "$moved port buffers moved into the channel above their pins, $added of them new"

# Timing-driven global placement buffers the port nets while the port buffers still
# sit on the pins, so that its buffers land over a partition and legalisation would
# carry them into a vertical channel far from every pin that they serve. Each buffer
# or inverter over a partition goes to the centre of the cells on its nets instead.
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
