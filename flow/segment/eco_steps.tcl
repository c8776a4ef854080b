proc slew_violators {} {
  with_output_to_variable report {
    report_check_types -max_slew -violators
  }
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^\s*(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# only the new cells, named by the patterns, move
proc legalize_new_cells {patterns} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set new 0
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set new 1
      }
    }
    if {!$new} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  legalize_unlocked
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Legalisation of the cells left unlocked, with the distance that each moved.
# A cell carried far from where repair put it loses the timing it was placed for.
proc legalize_unlocked {} {
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set before [$inst getName] [$inst getLocation]
    }
  }
  detailed_placement
  set worst 0
  set far 0
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  dict for {name location} $before {
    lassign $location x0 y0
    lassign [[[ord::get_db_block] findInst $name] getLocation] x1 y1
    set distance [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
    if {$distance > $worst} {
      set worst $distance
    }
    if {$distance > 10} {
      utl::warn FLW 930 "$name moved [format %.2f $distance] um in legalisation."
      incr far
    }
  }
  utl::info FLW 931 "[dict size $before] cells legalised, largest move [format %.2f $worst] um, $far over 10 um."
}

# A pin left without an access point (DRT-1231) stops the router on a net
# that the edits did not touch. The router names each such pin only in its
# output, which is kept for that. A second route in the same session did not
# converge (2,227 violations after 64 passes), so the pins' nets lose their
# wire, the database is saved unrouted, and eco_route.tcl routes it in a new
# session.
proc route_eco {} {
  set block [ord::get_db_block]
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    file delete $::env(RESULTS_DIR)/6_0_eco_unrouted.odb
    return
  }
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  set cleared 0
  foreach {- pin_name} [regexp -all -inline {Pin (\S+) does not have access point} $output] {
    set split [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      error "DRT-1231 on $pin_name, whose instance is not in the database"
    }
    set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  if {$cleared == 0} {
    error "DRT-1231 with no routed net to clear: $message"
  }
  orfs_write_db $::env(RESULTS_DIR)/6_0_eco_unrouted.odb
  error "ECO-1231: $cleared nets at pins without access cleared; route 6_0_eco_unrouted.odb again"
}

# fill, supplies and the filled database with the base's constraints
proc finish_eco {base} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  puts "after: [llength [slew_violators]] pins over the slew limit (unchanged nets on the base's parasitics)"
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  file copy -force $base/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  file copy -force $base/6_final.sdc $::env(RESULTS_DIR)/6_final.sdc
}

# a routed database with its constraints and extraction at each corner
proc load_eco_database {database sdc spef {rc_script ""}} {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $database
  read_sdc $sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {$rc_script eq ""} {
    set_wire_rc -clock -layer M5
  } else {
    source $rc_script
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set_propagated_clock [all_clocks]

  # The design is read without the flow's own loader, which is what bars the
  # weak cells; without this the repairs took HB4xp67 delay cells and HB1xp67
  # repeaters.
  set_dont_use $::env(DONT_USE_CELLS)
}
