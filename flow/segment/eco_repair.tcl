source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SEGMENT_FLOW)/scan_order.tcl
source $::env(SEGMENT_FLOW)/eco_steps.tcl

# the first round's result with its own extraction at each corner
load_eco_database $::env(RESULTS_DIR)/6_final.odb $::env(RESULTS_DIR)/6_final.sdc $::env(RESULTS_DIR)/6_final.spef
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

set violators [slew_violators]
puts "before: [llength $violators] pins over the slew limit"

remove_fillers
global_route -start_incremental

# A scan link that runs far from a weak flop can put the flop's whole output
# net over the slew limit. The scan input goes behind a buffer beside the
# driver, which then sees only the short functional net.
set nets {}
foreach pin $violators {
  dict set nets [[sta::sta_to_db_pin [get_pins $pin]] getNet] 1
}
set count 0
set changed {}
foreach net [dict keys $nets] {
  set driver [$net getFirstOutput]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![is_scan_input $iterm]} {
      continue
    }
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    lassign [pin_point $driver] x y
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [get_pins $pin_name] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name scan_slew_$count -net_name scan_slew_net_$count
    utl::info FLW 927 "$pin_name moved behind scan_slew_$count beside [[$driver getInst] getName]."
    lappend changed $net
    incr count
  }
}

legalize_new_cells {scan_slew_*}

foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_repair.rpt

route_eco

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

puts "after: [llength [slew_violators]] pins over the slew limit (unchanged nets on the first round's parasitics)"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
