set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_right [$core xMax]
set units [$block getDbUnitsPerMicron]

# Macro origins sit on a 2.16 um grid from the core corner, which is a whole
# number of rows and of M4 tracks, so every macro pin lands on a track.
set grid [expr {round(2.16 * $units)}]

proc find_macro {wrapper} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*${wrapper}?u_macro" [$inst getName]]} {
      return $inst
    }
  }
  utl::error FLW 902 "No macro found in $wrapper."
}

proc put_macro {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  utl::info FLW 903 "[$inst getName] at [expr {double($x) / $units}] [expr {double($y) / $units}] $orient"
}

# correlator and metric store: the east edge, pins facing west
set metric [find_macro u_metric]
set metric_width [[$metric getMaster] getWidth]
set metric_height [[$metric getMaster] getHeight]
put_macro $metric [expr {$core_right - $metric_width}] $core_bottom MY

set history [find_macro u_history]
set history_width [[$history getMaster] getWidth]
# no row fits between the two, since a row there would hang far from any strap
set history_y [expr {$core_bottom + (($metric_height + $grid - 1) / $grid) * $grid}]
put_macro $history [expr {$core_right - $history_width}] $history_y MY

# HB4 delay-line banks: the south edge, pins facing each other across the engine
set bank0 [find_macro u_hb4_bank0]
set bank1 [find_macro u_hb4_bank1]
set bank_width [[$bank0 getMaster] getWidth]
set engine_gap [expr {round(10.8 * $units)}]
put_macro $bank0 $core_left $core_bottom MY
put_macro $bank1 [expr {$core_left + $bank_width + $engine_gap}] $core_bottom R0
