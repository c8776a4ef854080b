# the net at the head of a chain of clock buffers and inverters
proc clock_root {net} {
  for {set depth 0} {$depth < 1024} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inputs {}
    foreach mterm [[[$driver getInst] getMaster] getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
        lappend inputs [$mterm getName]
      }
    }
    if {[llength $inputs] != 1} {
      break
    }
    set input_net [[[$driver getInst] findITerm [lindex $inputs 0]] getNet]
    if {$input_net eq "NULL"} {
      break
    }
    set net $input_net
  }
  return [$net getName]
}

# a new cell of the given master at x y (dbu), ahead of legalisation
proc add_cell {master_name name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Each SRAM goes on the register tree: a copy of the leaf buffer of the nearest register
# of its own tree, fed from that buffer's input and placed beside the SRAM's clock pins,
# drives them. On the leaf net itself the SRAM's wire slowed the registers' edges to
# 99 ps at the slow corner.
set block [ord::get_db_block]
set sram_groups [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry clock_pin net_name
  # the SRAM's old net may sit behind the clock port's buffer
  set root_name [clock_root [$block findNet $net_name]]
  lassign [$clock_pin getAvgXY] found pin_x pin_y

  set best_net NULL
  set best_distance -1
  foreach inst [$block getInsts] {
    set register_clock [$inst findITerm CLK]
    if {$register_clock eq "NULL" || ![regexp {^(SDFH|DFFHQN)x} [[$inst getMaster] getName]]} {
      continue
    }
    set net [$register_clock getNet]
    if {$net eq "NULL" || [clock_root $net] ne $root_name} {
      continue
    }
    lassign [$register_clock getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_distance $distance
      set best_net $net
    }
  }
  if {$best_net eq "NULL"} {
    set roots {}
    foreach inst [$block getInsts] {
      set register_clock [$inst findITerm CLK]
      if {$register_clock ne "NULL" && [$register_clock getNet] ne "NULL"} {
        lappend roots [clock_root [$register_clock getNet]]
      }
    }
    utl::error FLW 9011 "no register on $root_name near [[$clock_pin getInst] getName]; register trees: [lsort -unique $roots]"
  }
  dict lappend sram_groups "[[$clock_pin getInst] getName] [$best_net getName]" $clock_pin
}

dict for {key clock_pins} $sram_groups {
  lassign $key sram_name leaf_name
  set leaf_buffer [[[$block findNet $leaf_name] getFirstOutput] getInst]
  set sum_x 0
  set sum_y 0
  foreach clock_pin $clock_pins {
    lassign [$clock_pin getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $clock_pins]
  # the pins are on the SRAM's west edge, and its halo leaves room beside them
  set buffer [add_cell [[$leaf_buffer getMaster] getName] "[string map {/ _} $sram_name]_clock_buffer" \
    [expr {$sum_x / $count - [ord::microns_to_dbu 1.5]}] [expr {$sum_y / $count}]]
  set sram_net [odb::dbNet_create $block "[string map {/ _} $sram_name]_clock"]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$buffer findITerm Y] connect $sram_net
  foreach clock_pin $clock_pins {
    $clock_pin connect $sram_net
    utl::info FLW 9012 "$sram_name/[[$clock_pin getMTerm] getName] clocked by [$buffer getName], a copy of [$leaf_buffer getName]"
  }
}

# Each partition's core_clk pin is driven from two INVx1 in the channel beside it. The
# partition takes 10 to 60 ps of transition at the pin, and its load is one buffer input:
# every buffer that the flow may use gives under 10 ps there at the fast corner. The
# 5 um of wire from the inverters to the pin keeps the fast edge over 10 ps; at 1 um it
# fell to 9.1 ps at global routing. The tree leaves these pins on long nets near its root.
set inverter $::env(CTS_SEGMENT_CLOCK_INVERTER)
set gap [ord::microns_to_dbu 5.0]
set pitch [ord::microns_to_dbu 0.5]
set segment_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cca_segment"} {
    continue
  }
  set clock_pin [$inst findITerm core_clk]
  lassign [$clock_pin getAvgXY] found x y
  set box [$inst getBBox]
  if {$y - [$box yMin] < [$box yMax] - $y} {
    set y [expr {[$box yMin] - $gap}]
  } else {
    set y [expr {[$box yMax] + $gap}]
  }
  set name [$inst getName]
  set first [add_cell $inverter ${name}_clock_inverter $x $y]
  set second [add_cell $inverter ${name}_clock_buffer [expr {$x + $pitch}] $y]
  set middle [odb::dbNet_create $block ${name}_clock_inverted]
  set output [odb::dbNet_create $block ${name}_clock]
  $middle setSigType CLOCK
  $output setSigType CLOCK
  set tree_net [$clock_pin getNet]
  $clock_pin disconnect
  [$first findITerm A] connect $tree_net
  [$first findITerm Y] connect $middle
  [$second findITerm A] connect $middle
  [$second findITerm Y] connect $output
  $clock_pin connect $output
  lappend segment_pins $name/core_clk
}
global_connect

# port budgets against the built tree
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)

foreach name $segment_pins {
  report_slews [get_pins $name]
}

proc clock_driver {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  return [$driver getInst]
}

proc stronger_buffer {master_name} {
  set ladder {BUFx2 BUFx3 BUFx4 BUFx8 BUFx12 BUFx16f}
  if {![regexp {^(BUFx[0-9]+f?)_(ASAP7_75t_[LRS]+)$} $master_name -> size suffix]} {
    return ""
  }
  set index [lsearch $ladder $size]
  if {$index < 0 || $index == [llength $ladder] - 1} {
    return ""
  }
  return "[lindex $ladder [expr {$index + 1}]]_$suffix"
}

# Sign-off holds every register clock pin to 60 ps at the typical corner. The drivers
# of clock pins over the target at the slow corner are strengthened here, so that the
# tree meets the limit at the slow corner with room for the routed wire.
set slew_target $::env(CTS_CLOCK_SLEW_TARGET)
for {set pass 0} {$pass < 4} {incr pass} {
  set drivers [dict create]
  set worst 0.0
  set worst_pin ""
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $slew_target} {
      set driver [clock_driver $pin]
      if {$driver ne "NULL"} {
        dict set drivers [$driver getName] $driver
      }
    }
  }
  utl::info FLW 9050 [format "clock pin slew pass %d: worst %.1f ps at %s, %d drivers over %s ps" \
    $pass $worst $worst_pin [dict size $drivers] $slew_target]
  set changed 0
  dict for {name driver} $drivers {
    set master_name [stronger_buffer [[$driver getMaster] getName]]
    if {$master_name eq ""} {
      utl::warn FLW 9051 "clock driver $name ([[$driver getMaster] getName]) has no stronger buffer"
      continue
    }
    $driver swapMaster [[ord::get_db] findMaster $master_name]
    incr changed
  }
  if {$changed == 0} {
    break
  }
  estimate_parasitics -placement
}

# clock arrival at the slow corner of every register clock pin, by its OpenDB pin
proc register_arrivals {} {
  set arrivals [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set arrivals [sta::sta_to_db_pin $pin] [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# registers reached from a port, forwards or backwards through logic and buffers
proc port_registers {ports direction} {
  set found [dict create]
  set frontier {}
  foreach port $ports {
    lappend frontier [[ord::get_db_block] findNet [get_full_name $port]]
  }
  set seen [dict create]
  for {set depth 0} {$depth < 64 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL" || [dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set io [[$iterm getMTerm] getIoType]
        if {($direction eq "forward") != ($io eq "INPUT")} {
          continue
        }
        if {[$inst findITerm CLK] ne "NULL"} {
          dict set found [$inst getName] [$inst findITerm CLK]
          continue
        }
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        foreach other [$inst getITerms] {
          set other_io [[$other getMTerm] getIoType]
          if {$other_io eq ($direction eq "forward" ? "OUTPUT" : "INPUT") && [$other getNet] ne "NULL" &&
              [[$other getNet] getSigType] ni {POWER GROUND}} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

# The MAC link budgets count from the mean clock arrival at the link's registers, and
# sign-off holds each of them within 47 ps of that mean. The tree balances them only as
# registers among all others, so those furthest from the mean move to a nearby leaf net
# whose registers are clocked closer to it.
set link_clocks [dict merge \
  [port_registers [get_ports mac_* -filter "direction==input"] forward] \
  [port_registers [get_ports mac_* -filter "direction==output"] backward]]

set leaf_nets [dict create]
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set net [$clock_pin getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    dict lappend leaf_nets [$net getName] $clock_pin
  }
}

set skew_limit $::env(CTS_LINK_SKEW_LIMIT)
set raised [dict create]
set reach [ord::microns_to_dbu $::env(CTS_LINK_REACH)]
for {set pass 0} {$pass < 3} {incr pass} {
  set register_arrival [register_arrivals]
  set arrivals [dict create]
  dict for {name clock_pin} $link_clocks {
    if {[dict exists $register_arrival $clock_pin]} {
      dict set arrivals $name [dict get $register_arrival $clock_pin]
    }
  }
  set centre [mean [dict values $arrivals]]
  set spread 0.0
  dict for {name arrival} $arrivals {
    set spread [expr {max($spread, abs($arrival - $centre))}]
  }
  utl::info FLW 9052 [format "link registers pass %d: %d, mean arrival %.1f ps, furthest %.1f ps from it" \
    $pass [dict size $arrivals] $centre $spread]

  set moved 0
  dict for {name arrival} $arrivals {
    set offset [expr {abs($arrival - $centre)}]
    if {$offset <= $skew_limit} {
      continue
    }
    set clock_pin [dict get $link_clocks $name]
    set root [clock_root [$clock_pin getNet]]
    lassign [$clock_pin getAvgXY] found x y
    set best NULL
    set best_offset $offset
    dict for {net_name sinks} $leaf_nets {
      set net [$block findNet $net_name]
      if {$net eq [$clock_pin getNet] || [clock_root $net] ne $root} {
        continue
      }
      lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
      if {abs($driver_x - $x) + abs($driver_y - $y) > $reach} {
        continue
      }
      set sink_arrivals {}
      foreach sink $sinks {
        if {[dict exists $register_arrival $sink]} {
          lappend sink_arrivals [dict get $register_arrival $sink]
        }
      }
      if {[llength $sink_arrivals] == 0} {
        continue
      }
      set net_offset [expr {abs([mean $sink_arrivals] - $centre)}]
      if {$net_offset < $best_offset - 5.0} {
        set best $net
        set best_offset $net_offset
      }
    }
    if {$best ne "NULL"} {
      $clock_pin disconnect
      $clock_pin connect $best
      incr moved
      continue
    }

    # Late registers at the far end of the tree have no earlier leaf nearby. Their leaf
    # buffer then takes its input from one tree level up, which saves one buffer delay.
    set leaf_buffer [[[$clock_pin getNet] getFirstOutput] getInst]
    set upper [[[$leaf_buffer findITerm A] getNet] getFirstOutput]
    if {$arrival < $centre || [dict exists $raised [$leaf_buffer getName]] || $upper eq "NULL" ||
        ![string match BUF* [[[$upper getInst] getMaster] getName]]} {
      continue
    }
    set upper_input [[[$upper getInst] findITerm A] getNet]
    [$leaf_buffer findITerm A] disconnect
    [$leaf_buffer findITerm A] connect $upper_input
    dict set raised [$leaf_buffer getName] 1
    utl::info FLW 9055 "[$leaf_buffer getName] fed from [$upper_input getName], ahead of [[$upper getInst] getName]"
    incr moved
  }
  utl::info FLW 9053 "$moved link registers or leaf buffers moved"
  if {$moved == 0} {
    break
  }
  estimate_parasitics -placement
}

# latency and skew with the partitions' internal insertion delay counted in
report_clock_latency -clocks core_clk -include_internal_latency
report_clock_skew -setup -include_internal_latency

# setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose

# The repair can stall on one shift-mode synchronizer endpoint (RSZ-0064 at -202 ps
# with most hold misses left). A second pass on hold alone finishes them.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose

# transition at each partition clock pin, fast and slow corner
estimate_parasitics -placement
foreach name $segment_pins {
  report_slews [get_pins $name]
}
