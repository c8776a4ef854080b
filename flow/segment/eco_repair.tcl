source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SEGMENT_FLOW)/scan_order.tcl
source $::env(SEGMENT_FLOW)/eco_steps.tcl
source $::env(PROJECT_ROOT)/flow/top/eco_edits.tcl

# the first round's result with its own extraction at each corner
load_eco_database $::env(RESULTS_DIR)/6_final.odb $::env(RESULTS_DIR)/6_final.sdc $::env(RESULTS_DIR)/6_final.spef
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

puts "before: [llength [slew_violators]] pins over the slew limit"
report_worst_slack -max
report_worst_slack -min

record_design

# The flops that start a path short of the margin, taken before the sizing
# below, which times the nets it changes on estimates.
set short_starts {}
foreach path [find_timing_paths -path_delay max -slack_max 5 -group_path_count 10000 -endpoint_path_count 1] {
  if {[catch {sta::sta_to_db_pin [get_property $path startpoint]} start] || $start eq "NULL"} {
    continue
  }
  lappend short_starts [$start getInst]
}

remove_fillers
global_route -start_incremental

# Setup on the routed result, with a margin for the difference between this
# session's timing and sign-off's extraction. Sizing and swaps only: a buffer
# removal needs the net's global route, which the stored routes do not give
# for every net (RSZ-0074).
repair_timing -setup -setup_margin 5 -skip_buffering -skip_buffer_removal -skip_gate_cloning -verbose
report_worst_slack -max
report_worst_slack -min

# A scan link that runs far from a weak flop can put the flop's whole output
# net over the slew limit, or slow a path that starts there. The scan input,
# or the first round's hold buffer in front of it, which stands beside the
# scan input, goes behind a buffer beside the driver, which then sees only the
# short functional net.
set nets {}
foreach pin [slew_violators] {
  dict set nets [[sta::sta_to_db_pin [get_pins $pin]] getNet] 1
}
foreach inst $short_starts {
  set output [$inst findITerm QN]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    dict set nets [$output getNet] 1
  }
}
# the names go on from the buffers of an earlier round
set count 0
while {[$block findInst scan_slew_$count] ne "NULL"} {
  incr count
}
foreach net [dict keys $nets] {
  set driver [$net getFirstOutput]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || !([is_scan_input $iterm] || [string match scan_hold_* [[$iterm getInst] getName]])} {
      continue
    }
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    lassign [pin_point $driver] x y
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [get_pins $pin_name] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name scan_slew_$count -net_name scan_slew_net_$count
    utl::info FLW 927 "$pin_name moved behind scan_slew_$count beside [[$driver getInst] getName]."
    incr count
  }
}

legalize_edited
clear_edited_nets
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_repair.rpt

route_eco

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

puts "after: [llength [slew_violators]] pins over the slew limit (unchanged nets on the first round's parasitics)"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
