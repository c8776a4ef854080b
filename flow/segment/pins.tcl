# Every pin is on the north edge, which faces the top's channel. Groups run
# west to east in the order of the data flow inside: samples into the front
# end at the west, the clock in the middle, events out of the detector at
# the east. A free slot separates the groups.
set pin_groups {
  {scan_in[*]}
  {in_valid in_i[*] in_q[*]}
  {sub_valid sub_index[*] sub_i[*] sub_q[*]}
  {test_mode scan_en}
  {core_clk rst_n}
  {bist_mode bist_start bist_done bist_fail[*]}
  {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] cfg_rdata[*] cfg_rvalid}
  {floor_hold[*] evt_valid evt_data[*]}
  {scan_out[*]}
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set names {}
foreach group $pin_groups {
  set group_names {}
  foreach pattern $group {
    set matched {}
    foreach port [get_ports $pattern] {
      lappend matched [get_name $port]
    }
    set matched [lsort -dictionary $matched]
    if {![llength $matched]} {
      utl::error FLW 904 "Pin pattern $pattern matches no port."
    }
    lappend group_names {*}$matched
  }
  lappend names {*}$group_names {}
}
set names [lrange $names 0 end-1]
if {[llength [lsort -unique [lsearch -all -inline -not $names {}]]] != [llength [get_ports *]]} {
  utl::error FLW 905 "The pin groups do not cover every port exactly once."
}

# M5 tracks start 12 nm from the die edge, 48 nm apart
set track_offset [expr {round(0.012 * $units)}]
set track_pitch [expr {round(0.048 * $units)}]
set span [expr {[$core xMax] - [$core xMin]}]
set step [expr {($span / [llength $names] / $track_pitch) * $track_pitch}]
set first [expr {[$core xMin] + (($step / 2) / $track_pitch) * $track_pitch + $track_offset}]
set top_edge [expr {double([$die yMax]) / $units}]

set slot 0
foreach name $names {
  if {$name ne ""} {
    set x [expr {double($first + $slot * $step) / $units}]
    place_pin -pin_name $name -layer M5 -location [list $x $top_edge] \
      -pin_size {0.024 0.24} -force_to_die_boundary
  }
  incr slot
}
utl::info FLW 906 "[llength [get_ports *]] pins on the north edge, [expr {double($step) / $units}] um apart."
