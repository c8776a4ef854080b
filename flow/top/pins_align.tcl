# Before global routing each south pin moves onto the M7 track of its port buffer's pin,
# so that its wire runs straight north over P2, where no layer below M7 offers a jog.
set block [ord::get_db_block]
set die [$block getDieArea]
set pitch [ord::microns_to_dbu 0.064]
set offset [ord::microns_to_dbu 0.016]
set taken {}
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
  set target [lindex [[lindex $iterms 0] getAvgXY] 1]
  set track [expr {round(double($target - $offset) / $pitch)}]
  for {set step 0} {[dict exists $taken $track] || [dict exists $taken [expr {$track - 1}]] || [dict exists $taken [expr {$track + 1}]]} {incr step} {
    set track [expr {$track + ($step % 2 ? $step : -$step)}]
  }
  dict set taken $track 1
  set x [expr {$offset + $track * $pitch}]
  place_pin -pin_name [$bterm getName] -layer M7 -location [list [ord::dbu_to_microns $x] 0] \
    -pin_size {0.032 0.5} -force_to_die_boundary
  incr moved
}
utl::info FLW 9032 "$moved south pins aligned to their port buffers"
