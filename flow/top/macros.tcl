source $::env(TOP_FLOW_DIR)/plan.tcl

set block [ord::get_db_block]
set plan [top_plan]

proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "macros: %-24s %-6s at %8.3f %8.3f" [$inst getName] $orient $x $y]
}

# partitions: P1, P2 and P3 along the south arm, P0 flipped above P1
set segments 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cca_segment"} {
    continue
  }
  if {![regexp {u_segment([0-3])$} [$inst getName] -> index]} {
    utl::error FLW 9002 "unexpected partition instance [$inst getName]"
  }
  place_fixed $inst {*}[segment_location $plan $index]
  incr segments
}
if {$segments != 4} {
  utl::error FLW 9003 "found $segments partitions, expected 4"
}

# The decoder's SRAMs stand against the notch edge of the top's region with their pins,
# which are all on the west side, facing the logic. The survivor memory sits on top of
# the two buffers, and the stack is centred in the quarter's height.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set stack {}
foreach name {u_ce_ram u_sym_ram u_survivor} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "${name}*u_macro" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 9004 "expected one macro under $name, found [llength $found]"
  }
  lappend stack [lindex $found 0]
}
set notch_x [dict get $plan notch_x]
set notch_y [dict get $plan notch_y]
set stack_height 0.0
foreach inst $stack {
  set stack_height [expr {$stack_height + [um [[$inst getMaster] getHeight]] + 2 * $halo_y}]
}
set y [snap_down [expr {$notch_y + ([dict get $plan height] - $notch_y - $stack_height) / 2.0}] [dict get $plan row_height]]
foreach inst $stack {
  set master [$inst getMaster]
  set x [snap_down [expr {$notch_x - [um [$master getWidth]]}] 0.054]
  # the pins are 24 nm squares on M4 and must sit on its 48 nm tracks
  place_fixed $inst $x [snap_down [expr {$y + $halo_y}] 0.048] R0
  set y [snap_up [expr {$y + [um [$master getHeight]] + 2 * $halo_y}] [dict get $plan row_height]]
}
