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

# each SRAM clock pin onto the leaf net of the nearest register of its own tree
set block [ord::get_db_block]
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
  $clock_pin connect $best_net
  utl::info FLW 9012 "[[$clock_pin getInst] getName]/[[$clock_pin getMTerm] getName] clocked from [$best_net getName]"
}

# port budgets against the built tree
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)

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
