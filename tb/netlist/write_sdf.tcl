set design $::env(SDF_DESIGN)
set instances $::env(SDF_INSTANCES)
set output $::env(SDF_OUTPUT)

proc need_file {path} {
  if {![file readable $path]} {
    puts "sdf missing $path"
    exit 1
  }
}

# the kit's cells answer timing groups on output pins with a warning per arc
suppress_msg 1212

# liberty of one corner, cells then the SRAMs' typical views
foreach library [concat $::env(SDF_CELL_LIBS) $::env(SDF_SRAM_LIBS)] {
  need_file $library
  read_liberty $library
}

# top netlist first, then the partition that it instantiates
foreach netlist $::env(SDF_NETLISTS) {
  need_file $netlist
  read_verilog $netlist
}
link_design $design
foreach instance $instances {
  if {[get_cells -quiet $instance] eq ""} {
    puts "sdf missing instance $instance"
    exit 1
  }
}

# parasitics, the partition's once for each copy
need_file $::env(SDF_SPEF)
read_spef $::env(SDF_SPEF)
if {$::env(SDF_BLOCK_SPEF) ne ""} {
  need_file $::env(SDF_BLOCK_SPEF)
  foreach instance $instances {
    read_spef -path $instance $::env(SDF_BLOCK_SPEF)
  }
}

# A driver without parasitics would get a wire of zero delay. Drivers with
# no load (the tree's dummy loads, unread inputs) need none and are counted apart.
report_parasitic_annotation -report_unannotated > $output.annotation
set unannotated 0
set unloaded 0
set partial -1
set stream [open $output.annotation]
foreach line [split [read $stream] \n] {
  regexp {Found (\d+) partially unannotated drivers} $line -> partial
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  if {[string first / $name] < 0 || [get_pins -quiet $name] eq ""} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  }
  set loads 0
  if {$net ne "" && $net ne "NULL"} {
    set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
  }
  if {$loads == 0} {
    incr unloaded
  } else {
    incr unannotated
  }
}
close $stream
puts "sdf annotation $unannotated $partial $unloaded"

# The port budgets count from the mean clock arrival at the top's registers,
# and the testbench drives and samples the MAC link from there.
create_clock -name core_clk -period 943 [get_ports core_clk]
set_propagated_clock [all_clocks]
set total 0.0
set count 0
foreach pin [get_pins -hierarchical */CLK] {
  if {[string match u_segment* [get_full_name $pin]] || [llength [get_property $pin clocks]] != 1} {
    continue
  }
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
  incr count
}
if {$count == 0} {
  puts "sdf missing clock pins of core_clk"
  exit 1
}
puts [format "sdf clock_arrival %d %.1f" $count [expr {$total / $count}]]

write_sdf -divider . -digits 4 -no_timestamp -no_version $output
puts "sdf written $output"
