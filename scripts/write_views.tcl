source $::env(SCRIPTS_DIR)/util.tcl

# one corner in this session
set corner $::env(VIEW_CORNER)
set libraries [dict get [dict create \
  slow $::env(SLOW_LIB_FILES) \
  fast $::env(FAST_LIB_FILES) \
  typ [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]] $corner]
foreach library $libraries {
  read_liberty $library
}
read_db $::env(VIEW_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl

# The clock port's driver stays out: the timing model would add it to every
# arc, and the top's own tree drives the port.
set ::segment_views 1
set built 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    set built 1
    break
  }
}
set ::clock_tree_built $built
source $::env(SEGMENT_SDC)

if {[info exists ::env(VIEW_SPEF)] && [file exists $::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
} else {
  utl::warn FLW 916 "No SPEF: the views rest on estimated placement parasitics."
  estimate_parasitics -placement
}
if {$built} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(VIEW_DIR)
write_timing_model -library_name cca_segment_$corner -cell_name cca_segment \
  $::env(VIEW_DIR)/cca_segment_$corner.lib
# The blanket obstructions stop short of the pin edge, where the exact
# shapes take over, so that the top's router can reach the pins.
if {$corner eq "slow"} {
  set bloated $::env(VIEW_DIR)/cca_segment_bloated.lef
  set exact $::env(VIEW_DIR)/cca_segment_exact.lef
  write_abstract_lef -bloat_occupied_layers $bloated
  write_abstract_lef $exact
  exec $::env(PYTHON_EXE) $::env(PROJECT_ROOT)/scripts/trim_abstract.py $bloated $exact \
    $::env(VIEW_DIR)/cca_segment.lef --strip 2.16 >@ stdout
  file delete $bloated $exact
}
utl::info FLW 917 "Views of [file tail $::env(VIEW_SOURCE)] at the $corner corner in $::env(VIEW_DIR)."
