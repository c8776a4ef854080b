source $::env(TOP_FLOW_DIR)/plan.tcl

set block [ord::get_db_block]
set plan [top_plan]
set notch {}
foreach value [notch_box $plan] {
  lappend notch [ord::microns_to_dbu $value]
}
lassign $notch x0 y0 x1 y1

# rows stop at the notch
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] > $x0 && [$box yMin] >= $y0} {
    utl::error FLW 9001 "row [$row getName] enters the notch"
  }
}

# The northeast quarter belongs to another block: keep cells, wires, vias and the grid out
# of it on every layer.
odb::dbBlockage_create $block $x0 $y0 $x1 $y1
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
  }
}
puts "notch: [notch_box $plan] blocked on every layer"

# Channels, and the margin above P0, carry only wires and repeaters. Soft blockages keep
# the global placer's logic out of them and still let repair and legalisation put
# buffers there.
set w [dict get $plan w]
set h [dict get $plan h]
set p2_x [dict get $plan p2_x]
set p3_x [dict get $plan p3_x]
set channels [list \
  [list 0 $h [dict get $plan width] [dict get $plan notch_y]] \
  [list $w 0 $p2_x $h] \
  [list [expr {$p2_x + $w}] 0 $p3_x $h] \
  [list [expr {$p3_x + $w}] 0 [dict get $plan width] $h] \
  [list 0 [expr {[dict get $plan notch_y] + $h}] $w [dict get $plan height]]]
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  if {$x1 - $x0 > 0.5} {
    set blockage [odb::dbBlockage_create $block {*}[lmap value $channel {ord::microns_to_dbu $value}]]
    $blockage setSoft
  }
}
