# clock wires are estimated on M5, where the tree runs, not at the platform's 51 ohm/um
set_wire_rc -clock -layer M5

# The tree builder puts SRAMs on a macro tree of their own, clocked well ahead of the
# registers that they talk to. Their clock pins come off here and go onto the register
# tree in cts_post.tcl. The partitions stay on the tree, which balances their clock pins
# against the insertion delay of their Liberty views.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "cca_segment"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {clk wclk rclk}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend ::sram_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 9010 "[llength $::sram_clock_pins] SRAM clock pins held off the tree"
