set design $::env(FLAT_DESIGN)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set checks $::env(FLAT_CHECKS)
set report_dir $::env(FLAT_REPORTS)
file mkdir $report_dir
puts "flat session $design $mode $corner"

proc need_file {path} {
  if {![file readable $path]} {
    puts "flat missing $path"
    exit 1
  }
}

# the kit's cells answer timing groups on output pins with a warning per arc
suppress_msg 1212

# liberty of one corner, cells then SRAMs
foreach library [concat $::env(FLAT_CELL_LIBS) $::env(FLAT_SRAM_LIBS)] {
  need_file $library
  read_liberty $library
}
puts "flat liberty [llength $::env(FLAT_CELL_LIBS)] [llength $::env(FLAT_SRAM_LIBS)]"

# netlists: the top first, then the partition that it instantiates
foreach netlist $::env(FLAT_NETLISTS) {
  need_file $netlist
  read_verilog $netlist
  puts "flat netlist $netlist"
}
link_design $design

set instances $::env(FLAT_INSTANCES)
foreach instance $instances {
  if {[get_cells -quiet $instance] eq ""} {
    puts "flat missing instance $instance"
    exit 1
  }
}

# parasitics, the partition's once for each copy
proc read_parasitics {} {
  if {$::env(FLAT_SPEF) ne ""} {
    read_spef $::env(FLAT_SPEF)
  }
  if {$::env(FLAT_BLOCK_SPEF) ne ""} {
    foreach instance $::env(FLAT_INSTANCES) {
      read_spef -path $instance $::env(FLAT_BLOCK_SPEF)
    }
  }
}
foreach spef [list $::env(FLAT_SPEF) $::env(FLAT_BLOCK_SPEF)] {
  if {$spef ne ""} {
    need_file $spef
    puts "flat spef $spef"
  }
}
read_parasitics

# The SDC measures the port budgets from the built tree, so the tree is
# declared built before it is read.
set ::clock_tree_built 1
need_file $::env(FLAT_SDC)

# The top's SDC ends its scan link exceptions at the partitions' scan_in pins,
# which are path ends in its view of a partition. Flat, they are hierarchical
# pins that the path passes, so those exceptions are restated with -through.
set stream [open $::env(FLAT_SDC)]
set sdc_text [read $stream]
close $stream
set restated [regsub -all {\-to (\[get_pins u_segment\*/scan_in\*\])} $sdc_text {-through \1} sdc_text]
set flat_sdc $report_dir/flat.sdc
set stream [open $flat_sdc w]
puts -nonewline $stream $sdc_text
close $stream
source $flat_sdc
puts "flat sdc $::env(FLAT_SDC)"
puts "flat restated $restated"
set_propagated_clock [all_clocks]

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, as in
# the test modes, and leaves every register behind it untimed. The clock
# path through the gate is the same with SE at 0, so SE is taken as 0 there.
foreach cell [get_cells -quiet -hierarchical * -filter "ref_name =~ ICG*"] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "SE" && [sta::pin_sim_logic_value $pin] eq "1"} {
      set_case_analysis 0 $pin
      puts "flat test_enable [get_full_name $pin]"
    }
  }
}

# The SRAM views are typical only. The top's SDC derates its own SRAMs, so
# every SRAM of the flat design gets the 10% that each level's SDC gives.
foreach library $::env(FLAT_SRAM_LIBS) {
  set cell_name [file rootname [file tail $library]]
  set cells [get_lib_cells -quiet */$cell_name]
  if {$cells eq ""} {
    puts "flat missing lib_cell $cell_name"
    exit 1
  }
  set_timing_derate -early 0.90 -cell_delay $cells
  set_timing_derate -late 1.10 -cell_delay $cells
}

# A load set by the SDC after the SPEF is timed wrongly until the SPEF is
# read again.
if {$::env(FLAT_SPEF) ne "" || $::env(FLAT_BLOCK_SPEF) ne ""} {
  read_parasitics
}

# Parasitic annotation. A driver whose net has no load (the tree's dummy
# loads, an unread input) needs no wire and is counted apart.
proc load_count {name} {
  if {[string first / $name] < 0} {
    set net [get_nets -quiet $name]
  } elseif {[get_pins -quiet $name] eq ""} {
    return -1
  } else {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  }
  if {$net eq "" || $net eq "NULL"} {
    return 0
  }
  return [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
}

report_parasitic_annotation -report_unannotated > $report_dir/annotation.rpt
set unannotated 0
set unloaded 0
set partial -1
set inside 0
set stream [open $report_dir/annotation.rpt]
foreach line [split [read $stream] \n] {
  regexp {Found (\d+) partially unannotated drivers} $line -> partial
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  if {[load_count $name] == 0} {
    incr unloaded
    continue
  }
  incr unannotated
  foreach instance $instances {
    if {[string match $instance/* $name]} {
      incr inside
    }
  }
}
close $stream
puts "flat annotation $unannotated $partial $inside $unloaded"

# transition at each partition's clock pin, at the loads that the pin's net
# reaches inside the partition
foreach instance $instances {
  set loads {}
  foreach pin [get_pins -quiet -of_objects [get_nets $instance/core_clk] -filter "direction == input"] {
    if {![get_property $pin is_hierarchical]} {
      lappend loads $pin
    }
  }
  if {$loads eq ""} {
    puts "flat missing clock_pin_load $instance"
    continue
  }
  set fastest 1e9
  set slowest 0
  foreach pin $loads {
    set fastest [expr {min($fastest, [get_property $pin slew_min_rise], [get_property $pin slew_min_fall])}]
    set slowest [expr {max($slowest, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  puts "flat clock_pin $instance [format %.1f $fastest] [format %.1f $slowest]"
}

# worst slack, total negative slack and violating endpoints
proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}
foreach check $checks {
  set side [dict get {setup max hold min} $check]
  set worst [sta::worst_slack_cmd $side]
  if {abs($worst) > 1e-3} {
    puts "flat slack $check none"
    continue
  }
  puts "flat slack $check [ps $worst] [ps [sta::total_negative_slack_cmd $side]]\
    [sta::endpoint_violation_count $side]"
  report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 > $report_dir/$check.rpt
}

# Paths across the partition boundary: through the partitions' pins in a
# flat run, through the ports when a partition is timed alone.
set inward {}
set outward {}
if {[llength $instances]} {
  foreach instance $instances {
    foreach pin [get_pins $instance/*] {
      if {[string match */core_clk [get_full_name $pin]]} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        lappend inward $pin
      } else {
        lappend outward $pin
      }
    }
  }
} else {
  set inward [all_inputs -no_clocks]
  set outward [all_outputs]
}
puts "flat boundary_pins [llength $inward] [llength $outward]"

set path_count 5
foreach check $checks {
  set side [dict get {setup max hold min} $check]
  foreach direction {inward outward} {
    set pins [set $direction]
    if {![llength $pins]} {
      continue
    }
    if {[llength $instances]} {
      set paths [find_timing_paths -through $pins -path_delay $side \
        -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
    } elseif {$direction eq "inward"} {
      set paths [find_timing_paths -from $pins -path_delay $side \
        -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
    } else {
      set paths [find_timing_paths -to $pins -path_delay $side \
        -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
    }
    set shown 0
    foreach path $paths {
      if {$shown == $path_count} {
        break
      }
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      puts "flat crossing $check $direction [format %.1f [get_property $path slack]] $start $end"
      incr shown
    }
    puts "flat crossings $check $direction $shown"
  }
}
foreach check $checks {
  set side [dict get {setup max hold min} $check]
  if {[llength $instances]} {
    report_checks -through [concat $inward $outward] -path_delay $side \
      -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 \
      > $report_dir/${check}_crossing.rpt
  }
}

# unconstrained endpoints
check_setup -verbose -unconstrained_endpoints > $report_dir/unconstrained.rpt
set unconstrained 0
set stream [open $report_dir/unconstrained.rpt]
foreach line [split [read $stream] \n] {
  regexp {There are (\d+) unconstrained endpoints} $line -> unconstrained
}
close $stream
puts "flat unconstrained $unconstrained"

puts "flat done"
