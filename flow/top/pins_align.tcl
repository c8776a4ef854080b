source $::env(TOP_FLOW_DIR)/plan.tcl

# Before global routing each south pin moves to the free M7 track nearest its port
# buffer's pin, so that its wire runs straight north over P2, where no layer below M7
# offers a jog.
set block [ord::get_db_block]
set die [$block getDieArea]
set tracks [free_tracks M7 [um [$die xMin]] [um [$die xMax]] 0.016 0.064]
set taken [dict create]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [[$bterm getBBox] yMin] != [$die yMin]} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set target [um [lindex [[lindex $iterms 0] getAvgXY] 1]]
  set index [lsearch -real -bisect $tracks $target]
  set best -1
  for {set step 0} {$step < 64 && $best < 0} {incr step} {
    foreach candidate [list [expr {$index - $step}] [expr {$index + 1 + $step}]] {
      if {$candidate >= 0 && $candidate < [llength $tracks] && ![dict exists $taken $candidate] &&
          ![dict exists $taken [expr {$candidate - 1}]] && ![dict exists $taken [expr {$candidate + 1}]] &&
          ($best < 0 || abs([lindex $tracks $candidate] - $target) < abs([lindex $tracks $best] - $target))} {
        set best $candidate
      }
    }
  }
  if {$best < 0} {
    utl::error FLW 9033 "no free M7 track near [$bterm getName]"
  }
  dict set taken $best 1
  place_pin -pin_name [$bterm getName] -layer M7 -location [list [lindex $tracks $best] 0] \
    -pin_size {0.032 0.5} -force_to_die_boundary
  incr moved
}
utl::info FLW 9032 "$moved south pins aligned to their port buffers"

# The global router takes a CLASS BLOCK macro as a blockage on every layer, so that
# no net crosses a partition on M7, which the partitions leave free. For global
# routing alone the partition counts as a core cell, whose LEF obstructions (M1 to
# M6) still hold; route_post.tcl makes it a block again.
[[ord::get_db] findMaster cca_segment] setType CORE
utl::info FLW 9034 "cca_segment routed over on M7 by the global router"

# M6 over each top SRAM is all supply strap, with gaps that lie off the tracks
source $::env(TOP_FLOW_DIR)/sram_m6.tcl
block_sram_m6
