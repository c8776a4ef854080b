source $::env(TOP_FLOW_DIR)/plan.tcl

# The south pins sit under P2, where no row is. Each south port gets its buffer in the
# channel, straight north of its pin, fixed before global placement. Drawn to the pins
# themselves, the port's logic would be legalised into the foot of a vertical channel.
set plan [top_plan]
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set buffer_width [$buffer_master getWidth]

# channel rows nearest the middle
set channel_bottom [ord::microns_to_dbu [dict get $plan h]]
set channel_top [ord::microns_to_dbu [dict get $plan notch_y]]
set middle [expr {($channel_bottom + $channel_top) / 2}]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] < [ord::microns_to_dbu [dict get $plan w]] && [$box xMax] > [ord::microns_to_dbu [dict get $plan notch_x]] &&
      [$box yMin] >= $channel_bottom && [$box yMax] <= $channel_top} {
    lappend rows [list $row [expr {abs([$box yMin] - $middle)}]]
  }
}
set rows [lrange [lsort -integer -index 1 $rows] 0 7]
if {[llength $rows] == 0} {
  utl::error FLW 9031 "no row crosses the channel under the top's region"
}

# free spans of each row, between the fixed cells already on it
set free [dict create]
foreach entry $rows {
  set row [lindex $entry 0]
  set box [$row getBBox]
  set taken {}
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    if {[$inst isFixed] && [$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin] &&
        [$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax]} {
      lappend taken [list [$cell xMin] [$cell xMax]]
    }
  }
  set spans {}
  set start [$box xMin]
  foreach span [lsort -integer -index 0 $taken] {
    if {[lindex $span 0] > $start} {
      lappend spans [list $start [lindex $span 0]]
    }
    set start [expr {max($start, [lindex $span 1])}]
  }
  lappend spans [list $start [$box xMax]]
  dict set free $row $spans
}

# the legal position nearest to x in one row's free spans, or an empty list
proc nearest_slot {spans x width origin site} {
  set best {}
  foreach span $spans {
    lassign $span low high
    if {$high - $low < $width} {
      continue
    }
    set position [expr {min(max($x, $low), $high - $width)}]
    set position [expr {$origin + (($position - $origin) / $site) * $site}]
    if {$position < $low} {
      incr position $site
    }
    if {$position + $width > $high} {
      continue
    }
    if {$best eq "" || abs($position - $x) < abs($best - $x)} {
      set best $position
    }
  }
  return $best
}

proc take_slot {spans position width} {
  set result {}
  foreach span $spans {
    lassign $span low high
    if {$position >= $low && $position + $width <= $high} {
      if {$position > $low} {
        lappend result [list $low $position]
      }
      if {$position + $width < $high} {
        lappend result [list [expr {$position + $width}] $high]
      }
    } else {
      lappend result $span
    }
  }
  return $result
}

set south {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [[$bterm getBBox] yMin] != [[$block getDieArea] yMin]} {
    continue
  }
  set box [$bterm getBBox]
  lappend south [list $bterm [expr {([$box xMin] + [$box xMax]) / 2}]]
}

set buffers {}
set worst_offset 0
foreach entry [lsort -integer -index 1 $south] {
  lassign $entry bterm pin_x
  set net [$bterm getNet]

  # The port keeps its own net, so that the netlist names it after the port, and the
  # cells move to a new net on the buffer's far side.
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

  set target [expr {$pin_x - $buffer_width / 2}]
  set best {}
  foreach row_entry $rows {
    set row [lindex $row_entry 0]
    set position [nearest_slot [dict get $free $row] $target $buffer_width \
      [[$row getBBox] xMin] [[$row getSite] getWidth]]
    if {$position ne ""} {
      set cost [expr {abs($position - $target) + [lindex $row_entry 1]}]
      if {$best eq "" || $cost < [lindex $best 2]} {
        set best [list $row $position $cost]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 9036 "no room in the channel for the buffer of [$bterm getName]"
  }
  lassign $best row position
  dict set free $row [take_slot [dict get $free $row] $position $buffer_width]
  $buffer setOrient [$row getOrient]
  $buffer setLocation $position [[$row getBBox] yMin]
  $buffer setPlacementStatus FIRM

  # The wire from pin to buffer is held as it is, because buffer_ports would put a
  # second buffer on every output pin and repair would land its repeaters over P2.
  $net setDoNotTouch 1
  lappend buffers $buffer
  set worst_offset [expr {max($worst_offset, abs($position - $target))}]
}
global_connect
utl::info FLW 9030 [format "%d port buffers fixed in the channel above their pins, at most %.3f um off" \
  [llength $buffers] [ord::dbu_to_microns $worst_offset]]
