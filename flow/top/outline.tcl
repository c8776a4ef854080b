source $::env(TOP_FLOW_DIR)/plan.tcl

set plan [top_plan]
set w [dict get $plan w]
set h [dict get $plan h]
set notch_y [dict get $plan notch_y]
set height [dict get $plan height]
set utilization [expr {$::env(TOP_START_UTILIZATION) / 100.0}]

# top's own logic and SRAMs
set cell_area 0.0
set macro_area 0.0
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] eq "cca_segment"} {
    continue
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + ([um [$master getWidth]] + 2 * $halo_x) * ([um [$master getHeight]] + 2 * $halo_y)}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set needed [expr {$cell_area / $utilization + $macro_area}]

# The top's region is the northwest quarter east of P0. Its east edge, the notch's, starts
# above the middle of P2 and moves east only when the region cannot hold the top at the
# start utilization. The strip above P0 is only a margin.
set notch_x [snap_up [expr {max([dict get $plan p2_x] + $w / 2.0, ([dict get $plan p3_x] + $w) / 2.0)}] 0.054]
set quarter_height [expr {$height - $notch_y}]
set available [expr {($notch_x - $w) * $quarter_height}]
if {$available < $needed} {
  set notch_x [snap_up [expr {$w + $needed / $quarter_height}] 0.054]
  set available [expr {($notch_x - $w) * $quarter_height}]
  puts "outline: top region widened to [format %.3f [expr {$notch_x - $w}]] um"
}
set width [expr {2 * $notch_x}]

puts [format "outline: partition %.3f x %.3f um, bounding box %.3f x %.3f um" $w $h $width $height]
puts [format "outline: top region %.3f x %.3f um" [expr {$notch_x - $w}] $quarter_height]
puts [format "outline: top cells %.1f um2, SRAMs with halo %.1f um2, start utilization %.1f%%" \
  $cell_area $macro_area [expr {100.0 * $cell_area / ($available - $macro_area)}]]

set ::env(DIE_AREA) [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]

# The core stays two rows inside every edge, the notch's too, so that rails, straps and
# their vias end inside the outline.
set inset 0.54
set ::env(CORE_AREA) [list $inset $inset [expr {$width - $inset}] $inset \
  [expr {$width - $inset}] [expr {$notch_y - $inset}] [expr {$notch_x - $inset}] [expr {$notch_y - $inset}] \
  [expr {$notch_x - $inset}] [expr {$height - $inset}] $inset [expr {$height - $inset}]]
