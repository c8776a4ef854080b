# every net's pins with their cells' places and masters, before the edits
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]:[[$inst getMaster] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc record_design {} {
  set ::original_pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    dict set ::original_pins [$net getName] [net_pins $net]
  }
  set ::original_masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::original_masters [$inst getName] [[$inst getMaster] getName]
  }
}

# New and resized cells move; every other cell stays where it was routed.
proc legalize_edited {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $::original_masters $name] ||
        [dict get $::original_masters $name] ne [[$inst getMaster] getName]} {
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  legalize_unlocked
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Nets whose pins changed or moved lose their wire and are routed again.
proc clear_edited_nets {} {
  set rerouted 0
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[$net getWire] eq "NULL"} {
      continue
    }
    if {![dict exists $::original_pins $name] || [dict get $::original_pins $name] ne [net_pins $net]} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  utl::info FLW 9045 "$rerouted nets to route again"
}
