# A copy of a stitched database with one scan fault, for scripts/scan_chains.tcl:
#   CHECK_DB=GOOD.odb BROKEN_DB=BAD.odb FAULT=si|lockup openroad -exit -no_init tests/cases/scan/break_chain.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

switch $::env(FAULT) {
  si {
    # the middle scan flop by name loses its scan input
    set names {}
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend names [$inst getName]
      }
    }
    set victim [$block findInst [lindex [lsort $names] [expr {[llength $names] / 2}]]]
    [$victim findITerm SI] disconnect
    puts "SI of [$victim getName] disconnected"
  }
  lockup {
    # the first lockup latch is taken out and its input drives its loads
    foreach inst [$block getInsts] {
      if {[string match DLL* [[$inst getMaster] getName]]} {
        set victim $inst
        break
      }
    }
    set name [$victim getName]
    set input [[$victim findITerm D] getNet]
    set output [[$victim findITerm Q] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $victim} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    foreach bterm [$output getBTerms] {
      $bterm disconnect
      $bterm connect $input
    }
    odb::dbInst_destroy $victim
    puts "lockup latch $name bypassed"
  }
  default {
    puts "unknown FAULT $::env(FAULT)"
    exit 1
  }
}

write_db $::env(BROKEN_DB)
