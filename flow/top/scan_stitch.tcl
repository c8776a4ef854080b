# Chain i runs from scan_in[i] through an equal share of the top's scan flops, then
# through segment i mod 8 of partition i div 8, and leaves on scan_out[i]. The shares are
# cut from one list, the core flops first and then the sample-domain flops, each in
# vertical stripes from west to east, so that a chain changes tree at most once inside
# the top. Every change of tree gets a lockup latch on the launching clock.

set block [ord::get_db_block]
set ::lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]

# the clock port behind a register's clock pin, through buffers and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# the net behind an input port, through the port buffer that placement added
proc port_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $net
}

# the pin that drives an output port's value: the port buffer's input, or the port
proc port_source {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] findITerm A]
  }
  return $bterm
}

# move a pin to another net and drop a tie cell left without loads
proc reconnect {pin net} {
  set old [$pin getNet]
  $pin disconnect
  $pin connect $net
  if {$old ne "NULL" && [llength [$old getITerms]] + [llength [$old getBTerms]] == 1} {
    set driver [$old getFirstOutput]
    if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$driver getInst]
    }
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# stripes from west to east, each down its west half and up its east half
proc snake {entries stripes} {
  set entries [lsort -integer -index 1 $entries]
  set total [llength $entries]
  set ordered {}
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set part [lrange $entries [expr {($stripe * $total) / $stripes}] [expr {(($stripe + 1) * $total) / $stripes - 1}]]
    set middle [expr {[llength $part] / 2}]
    lappend ordered {*}[lsort -integer -decreasing -index 2 [lrange $part 0 [expr {$middle - 1}]]]
    lappend ordered {*}[lsort -integer -index 2 [lrange $part $middle end]]
  }
  return $ordered
}

proc add_lockup {name data_net clock_net near} {
  set block [ord::get_db_block]
  set lockup [odb::dbInst_create $block $::lockup_master $name]
  [$lockup findITerm D] connect $data_net
  [$lockup findITerm CLK] connect $clock_net
  set output [odb::dbNet_create $block "${name}_q"]
  [$lockup findITerm Q] connect $output
  $lockup setLocation [[$near getBBox] xMin] [[$near getBBox] yMin]
  $lockup setPlacementStatus PLACED
  return $output
}

# scan flops by tree
set domains [dict create core_clk {} sample_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $domains $port]} {
    utl::error FLW 9020 "scan flop [$inst getName] is clocked from '$port'"
  }
  dict lappend domains $port [list $inst {*}[centre $inst]]
}

set chain_count 32
set flops {}
dict for {port entries} $domains {
  set stripes [expr {max(1, min($chain_count, [llength $entries] / 64))}]
  lappend flops {*}[snake $entries $stripes]
}
set total [llength $flops]
if {$total < $chain_count} {
  utl::error FLW 9021 "$total scan flops for $chain_count chains"
}

# partitions' segments, from their instance names
set segments {}
foreach inst [$block getInsts] {
  if {[regexp {^u_segment([0-3])$} [$inst getName]] && [[$inst getMaster] getName] eq "cca_segment"} {
    dict set segments [string index [$inst getName] end] $inst
  }
}
if {[dict size $segments] != 4} {
  utl::error FLW 9022 "found [dict size $segments] partitions"
}

set lengths {}
set latches 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set share [lrange $flops [expr {($chain * $total) / $chain_count}] [expr {(($chain + 1) * $total) / $chain_count - 1}]]

  # A synchronizer's first stage never ends a share, since it would then drive the next
  # tree's latch as well as its second stage.
  set last [expr {[llength $share] - 1}]
  for {set other [expr {$last - 1}]} {$other >= 0 && [string match *sync_meta* [[lindex $share $last 0] getName]]} {incr other -1} {
    set candidate [lindex $share $other 0]
    if {![string match *sync_meta* [$candidate getName]] &&
        [clock_port [$candidate findITerm CLK]] eq [clock_port [[lindex $share $last 0] findITerm CLK]]} {
      set moved [lindex $share $last]
      lset share $last [lindex $share $other]
      lset share $other $moved
    }
  }
  set net [port_net "scan_in\[$chain\]"]
  set previous NULL
  foreach entry $share {
    set inst [lindex $entry 0]
    if {$previous ne "NULL" && [clock_port [$previous findITerm CLK]] ne [clock_port [$inst findITerm CLK]]} {
      set net [add_lockup "scan_lockup_${chain}_tree" $net [[$previous findITerm CLK] getNet] $previous]
      incr latches
    }
    reconnect [$inst findITerm SI] $net
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_chain_${chain}_[llength $lengths]_[$inst getId]"]
    }
    set net [$output getNet]
    set previous $inst
  }

  # top tree to the partition's tree
  set net [add_lockup "scan_lockup_${chain}_segment" $net [[$previous findITerm CLK] getNet] $previous]
  incr latches
  set segment [dict get $segments [expr {$chain / 8}]]
  set index [expr {$chain % 8}]
  reconnect [$segment findITerm "scan_in\[$index\]"] $net

  # the partition's segment ends in its own lockup latch
  set segment_out [[$segment findITerm "scan_out\[$index\]"] getNet]
  if {$segment_out eq "NULL"} {
    set segment_out [odb::dbNet_create $block "scan_segment_${chain}_out"]
    [$segment findITerm "scan_out\[$index\]"] connect $segment_out
  }
  reconnect [port_source "scan_out\[$chain\]"] $segment_out
  lappend lengths [llength $share]
}

global_connect
utl::info FLW 9023 "Scan: $chain_count chains with [lindex [lsort -integer $lengths] 0] to [lindex [lsort -integer $lengths] end] top flops each, $latches lockup latches."
