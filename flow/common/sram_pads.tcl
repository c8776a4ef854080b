# The grid's M4-to-M5 vias on an SRAM's 96 nm power pins leave M4 pads
# 216 nm wide and 96 nm tall. The SRAMs have no layout, so in the GDS each
# pad stands alone, and the deck bars an M4 shape under 481 nm wide whose
# height is an even multiple of 24 nm (M4.W.3). A taller pad is no cure:
# over the pin it makes a cross, which breaks M4.AUX.3. Each pad is drawn
# 504 nm long instead, inside its pin, so that it is legal alone and merges
# into the pin where the SRAM's metal is present.
# The script also runs on routed databases, and replaces any pad drawn
# earlier by another rule.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m4 [$tech findLayer M4]
set nm [expr {[$block getDbUnitsPerMicron] / 1000}]
set pad_length [expr {504 * $nm}]

# power pin stripes of every macro
set stripes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set origin [$inst getBBox]
  set x_origin [$origin xMin]
  set y_origin [$origin yMin]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    utl::error FLW 924 "[$inst getName] is placed $orient; its pins are not read."
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $m4} {
          continue
        }
        set x0 [$box xMin]
        set x1 [$box xMax]
        set y0 [$box yMin]
        set y1 [$box yMax]
        if {$orient in {MY R180}} {
          lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
        }
        if {$orient in {MX R180}} {
          lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
        }
        lappend stripes [list [expr {$x_origin + $x0}] [expr {$y_origin + $y0}] \
          [expr {$x_origin + $x1}] [expr {$y_origin + $y1}]]
      }
    }
  }
}

# earlier pads: M4 stripes of the grid that lie over a pin and are not vias
set removed 0
set drawn [dict create]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $m4} {
        continue
      }
      if {[$sbox getDX] == $pad_length} {
        dict set drawn [list [$sbox xMin] [$sbox yMin]] 1
        continue
      }
      foreach stripe $stripes {
        lassign $stripe x0 y0 x1 y1
        if {[$sbox xMin] >= $x0 && [$sbox xMax] <= $x1 && [$sbox yMin] <= $y1 && [$sbox yMax] >= $y0} {
          odb::dbSBox_destroy $sbox
          incr removed
          break
        }
      }
    }
  }
}

# one pad along the pin under each via
set pad_count 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set pads {}
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] || [$sbox getBlockVia] eq "NULL"} {
        continue
      }
      lassign [$sbox getViaXY] x y
      foreach box [[$sbox getBlockVia] getBoxes] {
        if {[$box getTechLayer] ne $m4 || [$box getDY] != 96 * $nm} {
          continue
        }
        set bottom [expr {$y + [$box yMin]}]
        set top [expr {$y + [$box yMax]}]
        set centre [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        set found 0
        foreach stripe $stripes {
          lassign $stripe x0 y0 x1 y1
          if {$bottom != $y0 || $top != $y1 || $centre < $x0 || $centre > $x1} {
            continue
          }
          if {$x1 - $x0 < $pad_length} {
            utl::error FLW 922 "SRAM pin at ([expr {$x0 / 1000.0 / $nm}], [expr {$y0 / 1000.0 / $nm}]) is shorter than a pad."
          }
          set left [expr {max($x0, min($centre - $pad_length / 2, $x1 - $pad_length))}]
          lappend pads [list $left $bottom [expr {$left + $pad_length}] $top]
          set found 1
          break
        }
        if {!$found} {
          utl::error FLW 923 "Grid via at ([expr {$x / 1000.0 / $nm}], [expr {$y / 1000.0 / $nm}]) has a 96 nm M4 pad on no SRAM pin."
        }
      }
    }
    foreach pad $pads {
      incr pad_count
      if {[dict exists $drawn [lrange $pad 0 1]]} {
        continue
      }
      odb::dbSBox_create $swire $m4 {*}$pad STRIPE
      dict set drawn [lrange $pad 0 1] 1
    }
  }
}

# every SRAM has power pins under the grid, so no pad at all means the
# via shapes have changed
if {$pad_count == 0} {
  utl::error FLW 920 "No 96 nm M4 via pad found over the SRAM power pins."
}
utl::info FLW 921 "$pad_count SRAM pin pads drawn 504 nm long on M4, $removed earlier pads removed."
