set corner $::env(HANDOFF_CORNER)
set design $::env(DESIGN_NAME)
set output $::env(HANDOFF_DIR)

# libraries of this corner only
# A session with several corners loaded gives every view the slow delays.
# The top takes the partition's view at this corner from the hand-off itself,
# in place of the one its own flow was given.
set libraries [dict get [dict create \
  slow $::env(SLOW_LIB_FILES) \
  typ [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] \
  fast $::env(FAST_LIB_FILES)] $corner]
set libraries [lsearch -all -inline -not -glob $libraries */cca_segment_*.lib]
if {[info exists ::env(HANDOFF_SEGMENT_LIB)]} {
  lappend libraries $::env(HANDOFF_SEGMENT_LIB)
}
source $::env(PLATFORM_TCL)
foreach library [lsort -unique $libraries] {
  read_liberty $library
}

read_db $::env(HANDOFF_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# constraints of the level's own flow
# Once the tree is built, the top's shift clocks ride on the mission clock
# ports and would give every arc a second copy, so the constraints are read
# as before the tree and the clocks are propagated after. The timing model
# would count a port's driving cell into every arc, so set_driving_cell is
# disabled while the constraints are read.
set ::clock_tree_built 0
set ::segment_views 1
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {}
source $::env(SDC_FILE)
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell

read_spef $::env(HANDOFF_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# timing model
set liberty $output/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $liberty

# Slow and fast arcs through an SRAM rest on its typical view, the only one
# the kit has, so those models are marked as estimates.
set srams {}
foreach library $libraries {
  if {[regexp {/(fake\w+)\.lib$} $library -> name]} {
    lappend srams $name
  }
}
if {$corner ne "typ" && [llength $srams]} {
  set note "Estimate: the $corner corner with typical-only views of [join [lsort -unique $srams] {, }]"
  if {[info exists ::env(HANDOFF_SEGMENT_LIB)]} {
    append note ", and within each partition of its own SRAMs"
  }
  append note "."
  set file [open $liberty]
  set text [read $file]
  close $file
  if {![regsub {\n  comment\s*: "";} $text "\n  comment : \"$note\";" text]} {
    utl::error FLW 930 "$liberty has no empty comment attribute to mark as an estimate."
  }
  set file [open $liberty w]
  puts -nonewline $file $text
  close $file
}

# The model's own library stays loaded under the same name, so the read-back,
# which proves that the marked file still parses, would warn.
suppress_message STA 1140
read_liberty $liberty
unsuppress_message STA 1140
utl::info FLW 931 "Liberty of $design at the $corner corner: $liberty"

# abstract, once a level
if {$corner eq "slow"} {
  set abstract $output/$design.lef
  write_abstract_lef $abstract

  # The abstract leaves the notch of the L outline to the merged shapes of each
  # layer. It is added as one plain rectangle on every layer, cuts included, so
  # that a reader sees the outline.
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set points [[$block getDieAreaPolygon] getPoints]
  set inner {}
  set outline {}
  for {set i 0} {$i < [$points size]} {incr i} {
    set x [[$points get $i] getX]
    set y [[$points get $i] getY]
    lappend outline [list $x $y]
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
      lappend inner [list $x $y]
    }
  }
  set notch {}
  if {[llength $inner] == 1 && [list [$die xMax] [$die yMax]] ni $outline} {
    set notch [concat [lindex $inner 0] [$die xMax] [$die yMax]]
  } elseif {[llength $inner]} {
    utl::error FLW 932 "The outline of $design is not an L open to the northeast: $outline"
  }
  if {[llength $notch]} {
    set rectangle "     RECT  [join [lmap value $notch {format %g [ord::dbu_to_microns $value]}] { }] ;"
    set file [open $abstract]
    set lines [split [string trimright [read $file] \n] \n]
    close $file
    set start [lsearch -exact $lines "  OBS"]
    if {$start < 0} {
      utl::error FLW 933 "$abstract has no OBS section."
    }
    set written {}
    set text {}
    foreach line $lines {
      lappend text $line
      if {[regexp {^    LAYER (\S+) ;$} $line -> layer] && [llength $text] > $start} {
        lappend text $rectangle
        lappend written $layer
      }
    }
    set added {}
    foreach layer [[ord::get_db_tech] getLayers] {
      if {[$layer getName] ni $written} {
        lappend added "    LAYER [$layer getName] ;" $rectangle
      }
    }
    set text [linsert $text [expr {$start + 1}] {*}$added]
    set file [open $abstract w]
    puts $file [join $text \n]
    close $file
    utl::info FLW 934 "Notch [join [lmap value $notch {format %g [ord::dbu_to_microns $value]}] { }] obstructed on [llength [[ord::get_db_tech] getLayers]] layers of $abstract."
  }
  utl::info FLW 935 "Abstract of $design: $abstract"
}
