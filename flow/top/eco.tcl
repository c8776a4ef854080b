source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/flow/segment/eco_steps.tcl
source $::env(TOP_FLOW_DIR)/sram_m6.tcl
source $::env(TOP_FLOW_DIR)/abstract.tcl

# routed base with its extracted parasitics at each corner
set base $::env(ECO_BASE)
load_eco_database $base/6_final.odb $base/6_final.sdc $base/6_final.spef $::env(TOP_FLOW_DIR)/final_rc.tcl
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
take_partition_abstract $::env(SEGMENT_LEF)

# The design is read without the flow's own loader, which is what bars the weak
# cells; without this the repairs took HB4xp67 delay cells and HB1xp67 repeaters.
set_dont_use $::env(DONT_USE_CELLS)

# Sign-off holds every pin to 320 ps, below the kit's own limits.
set_max_transition 320 [current_design]

puts "before: [llength [slew_violators]] pins over the slew limit"
report_worst_slack -max
report_worst_slack -min

# every net's pins and places, and every cell's master, before the edits
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set original_pins [dict create]
foreach net [$block getNets] {
  dict set original_pins [$net getName] [net_pins $net]
}
set original_masters [dict create]
foreach inst [$block getInsts] {
  dict set original_masters [$inst getName] [[$inst getMaster] getName]
}

# The partition counts as a core cell for global routing alone, as in the flow,
# so that nets may cross it on M7.
remove_fillers
[[ord::get_db] findMaster cca_segment] setType CORE
global_route -start_incremental

# Slew first, then the output budgets of the MAC link and the busy bitmap,
# then hold. The margin covers the difference between this session's timing
# and sign-off's at the fast corner (under 1 ps on the partition) and the TT
# hold that this session does not time; 20 ps took 3,456 nets back to the router.
repair_design -verbose
repair_timing -setup -setup_margin 5 -verbose
repair_timing -hold -hold_margin 5 -verbose

# New and resized cells move; every other cell stays where it was routed.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $original_masters $name] ||
      [dict get $original_masters $name] ne [[$inst getMaster] getName]} {
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
legalize_unlocked
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed or moved lose their wire and are routed again.
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getWire] eq "NULL"} {
    continue
  }
  if {![dict exists $original_pins $name] || [dict get $original_pins $name] ne [net_pins $net]} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::info FLW 9045 "$rerouted nets to route again"
clear_violating_nets [string map {/results/ /reports/} $base]/5_route_drc.rpt
block_sram_m6
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
source $::env(TOP_FLOW_DIR)/route_post.tcl

route_eco
release_sram_m6
finish_eco $base
