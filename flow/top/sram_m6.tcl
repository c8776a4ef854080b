# The top SRAMs' own M6 straps leave 112 nm gaps that are off the M6 tracks,
# and the router's wire in such a gap touched a strap (two M6 shorts after 64
# passes). Signal wires are kept off M6 over those SRAMs from global routing
# on, and again while the ECO routes.
# outlines of the top's own macros, the partitions aside
proc sram_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ne "cca_segment"} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc block_sram_m6 {} {
  set block [ord::get_db_block]
  set m6 [[ord::get_db_tech] findLayer M6]
  set boxes [sram_boxes]
  foreach box $boxes {
    odb::dbObstruction_create $block $m6 {*}$box
  }
  utl::info FLW 9046 "M6 blocked for signals over [llength $boxes] SRAMs."
}

proc release_sram_m6 {} {
  set boxes [sram_boxes]
  set count 0
  foreach obstruction [[ord::get_db_block] getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6" &&
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $boxes} {
      odb::dbObstruction_destroy $obstruction
      incr count
    }
  }
  utl::info FLW 9047 "$count M6 blockages over SRAMs released."
}

# nets named in a detailed route's violation report lose their wire
proc clear_violating_nets {report} {
  if {![file exists $report]} {
    utl::error FLW 9048 "No detailed route report $report."
  }
  set file [open $report]
  set text [read $file]
  close $file
  set block [ord::get_db_block]
  set cleared 0
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  utl::info FLW 9049 "$cleared nets of the base's route violations cleared."
}
