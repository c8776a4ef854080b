# openroad -exit -no_init scripts/pin_order.tcl, with PIN_DB the level's
# database and PIN_TABLE the table to write

read_db $::env(PIN_DB)
set block [ord::get_db_block]
set design [$block getName]
set microns [$block getDbUnitsPerMicron]

# edges of the outline, walked counterclockwise
# Each edge is named by the side it faces. An edge set back from the bounding
# box, such as the notch of an L, is a notch edge.
set die [$block getDieArea]
set points [[$block getDieAreaPolygon] getPoints]
set corners {}
for {set i 0} {$i < [$points size]} {incr i} {
  lappend corners [list [[$points get $i] getX] [[$points get $i] getY]]
}
if {[lindex $corners 0] eq [lindex $corners end]} {
  set corners [lrange $corners 0 end-1]
}
set area 0
foreach start $corners end [concat [lrange $corners 1 end] [lrange $corners 0 0]] {
  set area [expr {$area + [lindex $start 0] * [lindex $end 1] - [lindex $end 0] * [lindex $start 1]}]
}
if {$area < 0} {
  set corners [lreverse $corners]
}
set first [lsearch -exact $corners [list [$die xMin] [$die yMin]]]
if {$first > 0} {
  set corners [concat [lrange $corners $first end] [lrange $corners 0 [expr {$first - 1}]]]
}
set edges {}
foreach start $corners end [concat [lrange $corners 1 end] [lrange $corners 0 0]] {
  lassign $start x0 y0
  lassign $end x1 y1
  if {$y0 == $y1} {
    set side [expr {$x1 > $x0 ? "south" : "north"}]
    set outer [expr {$y0 == ($side eq "south" ? [$die yMin] : [$die yMax])}]
  } elseif {$x0 == $x1} {
    set side [expr {$y1 > $y0 ? "east" : "west"}]
    set outer [expr {$x0 == ($side eq "west" ? [$die xMin] : [$die xMax])}]
  } else {
    puts "FAIL $design: outline edge ($start) to ($end) is not rectilinear"
    exit 1
  }
  lappend edges [list [expr {$outer ? $side : "notch $side"}] $x0 $y0 $x1 $y1]
}

# signal pins, each on the edge that its shape touches
set rows {}
set faults {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] eq "NONE"} {
      continue
    }
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  if {[llength $boxes] != 1} {
    lappend faults "$name has [llength $boxes] placed shapes"
    continue
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  set found {}
  foreach edge $edges {
    lassign $edge side x0 y0 x1 y1
    if {$y0 == $y1 && ([$box yMin] == $y0 || [$box yMax] == $y0)
        && [$box xMin] >= min($x0, $x1) && [$box xMax] <= max($x0, $x1)} {
      set found [list $side [expr {([$box xMin] + [$box xMax]) / 2.0}]]
    } elseif {$x0 == $x1 && ([$box xMin] == $x0 || [$box xMax] == $x0)
        && [$box yMin] >= min($y0, $y1) && [$box yMax] <= max($y0, $y1)} {
      set found [list $side [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
  }
  if {![llength $found]} {
    lappend faults "$name ([$box xMin] [$box yMin] [$box xMax] [$box yMax]) is on no edge"
    continue
  }
  lassign $found side position
  lappend rows [list $name $side $layer $position]
}
if {[llength $faults]} {
  puts "FAIL $design: [llength $faults] pins not placed on the outline: [join [lrange $faults 0 4] {; }]"
  exit 1
}
if {![llength $rows]} {
  puts "FAIL $design: no signal pins"
  exit 1
}

# table by edge, in the walking order, then by position
set order [lsort -unique [lmap edge $edges {lindex $edge 0}]]
set sorted {}
foreach edge $edges {
  set side [lindex $edge 0]
  if {$side ni $order} {
    continue
  }
  set order [lsearch -all -inline -not -exact $order $side]
  foreach row [lsort -real -index 3 [lsearch -all -inline -index 1 -exact $rows $side]] {
    lappend sorted $row
  }
}
set file [open $::env(PIN_TABLE) w]
puts $file "# $design from [file tail $::env(PIN_DB)], positions in um at the pin centre along its edge"
puts $file [format "%-24s %-12s %-6s %s" "# pin" edge layer position]
foreach row $sorted {
  lassign $row name side layer position
  puts $file [format "%-24s %-12s %-6s %.3f" $name [string map {{ } _} $side] $layer [expr {$position / $microns}]]
}
close $file
puts "pin order of $design: [llength $sorted] pins written to $::env(PIN_TABLE)"
