# Moves the top's SRAMs onto the M4 tracks on a globally routed database whose
# macros were placed before macros.tcl snapped them, and builds the grid again
# around them. The SRAM halo keeps every cell clear of the move.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(TOP_FLOW_DIR)/plan.tcl
set block [ord::get_db_block]

set moved 0
foreach inst [$block getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set snapped [expr {($y / 48) * 48}]
  if {$snapped != $y} {
    $inst setPlacementStatus PLACED
    $inst setLocation $x $snapped
    $inst setPlacementStatus FIRM
    utl::info FLW 9041 "[$inst getName] moved by [expr {$snapped - $y}] nm onto the M4 tracks"
    incr moved
  }
}

# supply grid and its pins again
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}
source $::env(PDN_TCL)
pdngen

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
utl::info FLW 9042 "$moved macros moved, grid rebuilt"
