# clock wires are estimated on M5, where the tree runs, not at the platform's 51 ohm/um
set_wire_rc -clock -layer M5

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the flops. Take their clock pins off now and hang them on the
# register tree once it is built (post_cts.tcl).
set ::sram_clock_roots {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  lappend ::sram_clock_roots [list $inst [[$clock_pin getNet] getName]]
  $clock_pin disconnect
}
utl::info FLW 907 "[llength $::sram_clock_roots] SRAM clock pins held off the tree."
