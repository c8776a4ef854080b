# the net at the top of a chain of clock buffers and inverters
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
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

# SRAMs onto the leaf net of the nearest flop of their own tree
set block [ord::get_db_block]
foreach entry $::sram_clock_roots {
  lassign $entry sram root_name
  set clock_pin [$sram findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y

  set best_net NULL
  set best_distance -1
  foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DFFHQN)x} [[$inst getMaster] getName]]} {
      continue
    }
    set register_clock [$inst findITerm CLK]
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
    utl::error FLW 908 "No register on $root_name near [$sram getName]."
  }
  $clock_pin connect $best_net
  utl::info FLW 909 "[$sram getName] clocked from [$best_net getName]."
}

# clock port buffer
# The tree's root buffers sit near the middle of the partition, so the
# core_clk pin saw about 200 um of wire and two BUFx24 inputs (18 fF), and
# the top's tree reached it with up to 400 ps of slew. A buffer at the pin
# keeps the pin's load to one input and its slew within the range that the
# constraints give the top.
set clock_port [$block findBTerm core_clk]
set port_box [$clock_port getBBox]
set core_box [$block getCoreArea]
set port_net [$block findNet core_clk]
set tree_net [odb::dbNet_create $block core_clk_port]
$tree_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $tree_net
}
set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] clkbuf_port_core_clk]
[$port_buffer findITerm A] connect $port_net
[$port_buffer findITerm Y] connect $tree_net
$port_buffer setLocation [expr {min(max([$port_box xCenter], [$core_box xMin]), [$core_box xMax] - 2000)}] \
  [expr {min(max([$port_box yCenter], [$core_box yMin]), [$core_box yMax] - 1000)}]
$port_buffer setPlacementStatus PLACED
global_connect
utl::info FLW 910 "core_clk buffered at its pin."

# port budgets against the built tree
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(SEGMENT_SDC)

# setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
