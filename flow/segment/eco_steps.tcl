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
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# A pin left without an access point (DRT-1231) stops the router on a net
# that the edits did not touch. The router names each such pin only in its
# log, so its output is kept; the pins' wires go too, and it runs again.
proc route_eco {} {
  set block [ord::get_db_block]
  set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1]
  for {set attempt 0} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    if {$attempt >= 3 || ![string match *DRT-1231* $message]} {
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
    utl::info FLW 927 "Routing again after clearing $cleared nets at pins without access."
  }
}
