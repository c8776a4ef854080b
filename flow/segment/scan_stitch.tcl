# Chain k runs from scan_in[k] through the scan flops of the k-th vertical
# stripe of the core, down its west half and back up its east half, and ends
# in a lockup latch before scan_out[k]. Stripes hold equal numbers of flops,
# so the chains differ by one flop at most. The latch is transparent while
# the clock is low, so the top's first flop of the next segment, on another
# tree, captures the bit a half period later.

set block [ord::get_db_block]
set db [ord::get_db]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]

# the net behind a port, through a port buffer if placement added one
proc port_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $net
}

# The net that the chain's latch drives towards an output port. The tie cell
# that held the port low goes, and the port keeps a buffer of its own, as
# placement gives every other output.
proc chain_output_net {name index} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set port_net [$bterm getNet]
  set driver [$port_net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer_input [[$driver getInst] findITerm A]
    set tie [[$buffer_input getNet] getFirstOutput]
    $buffer_input disconnect
  } else {
    set tie $driver
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$index"]
    $bterm disconnect
    set pin_net [odb::dbNet_create $block "scan_out_pin_$index"]
    $bterm connect $pin_net
    [$buffer findITerm Y] connect $pin_net
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    $buffer setLocation [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 1000)}] \
      [expr {[$core yMax] - 2 * [[$buffer getMaster] getHeight]}]
    $buffer setPlacementStatus PLACED
    set buffer_input [$buffer findITerm A]
  }
  if {$tie ne "NULL"} {
    set tie_inst [$tie getInst]
    if {![string match TIE* [[$tie_inst getMaster] getName]]} {
      utl::error FLW 910 "$name is driven by [$tie_inst getName], not by a tie cell."
    }
    set tie_net [$tie getNet]
    if {[llength [$tie_net getITerms]] <= 1 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbInst_destroy $tie_inst
      odb::dbNet_destroy $tie_net
    }
  }
  set chain_net [odb::dbNet_create $block "scan_out_chain_$index"]
  $buffer_input connect $chain_net
  return $chain_net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[centre $inst]]
  }
}
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {$chain_count == 0 || [llength $flops] < 2 * $chain_count} {
  utl::error FLW 912 "[llength $flops] scan flops for $chain_count chains."
}

set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {($chain * $total) / $chain_count}]
  set last [expr {(($chain + 1) * $total) / $chain_count - 1}]
  set stripe [lrange $flops $first $last]
  set middle [expr {[llength $stripe] / 2}]
  set down [lsort -integer -decreasing -index 2 [lrange $stripe 0 [expr {$middle - 1}]]]
  set up [lsort -integer -index 2 [lrange $stripe $middle end]]

  set previous_net [port_net "scan_in\[$chain\]"]
  set previous_inst NULL
  set position 0
  foreach entry [concat $down $up] {
    incr position
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous_net
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_chain_${chain}_$position"]
    }
    set previous_net [$output getNet]
    set previous_inst $inst
  }

  set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
  [$lockup findITerm D] connect $previous_net
  [$lockup findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
  [$lockup findITerm Q] connect [chain_output_net "scan_out\[$chain\]" $chain]
  $lockup setLocation [[$previous_inst getBBox] xMin] [[$previous_inst getBBox] yMin]
  $lockup setPlacementStatus PLACED
  lappend lengths [llength $stripe]
}

utl::info FLW 913 "Scan: $chain_count chains of [join $lengths {, }] flops, each ending in a lockup latch."

# port buffers from placement and the latches join the supplies
global_connect
