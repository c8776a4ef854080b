source $::env(TOP_FLOW_DIR)/plan.tcl

# The pin placer does not handle a polygon die, so pins are placed here, each group in
# the order of the cells that they reach after the first global placement.
set block [ord::get_db_block]
set plan [top_plan]
set margin 0.5

proc pin_target {bterm axis} {
  set sum 0.0
  set count 0
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      if {$axis eq "x"} {
        set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
      } else {
        set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0}]
      }
      incr count
    }
  }
  if {$count == 0} {
    return 0.0
  }
  return [expr {$sum / $count}]
}

proc place_group {bterms edge layer tracks} {
  set targets {}
  foreach bterm $bterms {
    lappend targets [list [$bterm getName] [pin_target $bterm [expr {$edge eq "bottom" ? "x" : "y"}]]]
  }
  set step [expr {double([llength $tracks]) / [llength $bterms]}]
  if {$step < 2} {
    utl::error FLW 9005 "[llength $bterms] pins do not fit on $layer, which has [llength $tracks] free tracks"
  }
  set slot 0
  foreach target [lsort -real -index 1 $targets] {
    set position [lindex $tracks [expr {int(($slot + 0.5) * $step)}]]
    if {$edge eq "bottom"} {
      place_pin -pin_name [lindex $target 0] -layer $layer -location [list $position 0] \
        -pin_size {0.032 0.5} -force_to_die_boundary
    } else {
      place_pin -pin_name [lindex $target 0] -layer $layer -location [list 0 $position] \
        -pin_size {0.5 0.024} -force_to_die_boundary
    }
    incr slot
  }
  puts "pins: [llength $bterms] on the $edge edge, $layer, [format %.1f $step] free tracks apart"
}

set west {}
set south {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[string match sample_* [$bterm getName]]} {
    lappend west $bterm
  } else {
    lappend south $bterm
  }
}

# sample input: west edge, inside the horizontal channel
place_group $west left M4 [free_tracks M4 [expr {[dict get $plan h] + $margin}] \
  [expr {[dict get $plan notch_y] - $margin}] 0.012 0.048]

# MAC, TAP, test and core clock: south edge under the top's region, so that M7 carries
# them north over the P1-P2 channel and P2 to the elbow, between the M7 supply straps
place_group $south bottom M7 [free_tracks M7 [expr {[dict get $plan w] + $margin}] \
  [expr {[dict get $plan notch_x] - $margin}] 0.016 0.064]
