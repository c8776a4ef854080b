# The grid's M4-to-M5 vias on an SRAM's 96 nm power pins leave M4 pads
# 96 nm tall. The SRAMs have no layout, so in the GDS each pad stands alone,
# and the deck bars an M4 shape whose height is an even multiple of 24 nm
# (M4.W.3). Each pad is widened to 120 nm; the 12 nm on each side stays well
# inside the 288 nm gap between neighbouring pins.
set block [ord::get_db_block]
set m4 [[[ord::get_db] getTech] findLayer M4]
set nm [expr {[$block getDbUnitsPerMicron] / 1000}]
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
        lappend pads [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin] - 12 * $nm}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax] + 12 * $nm}]]
      }
    }
    foreach pad $pads {
      odb::dbSBox_create $swire $m4 {*}$pad STRIPE
      incr pad_count
    }
  }
}

# every SRAM has power pins under the grid, so no pad at all means the
# via shapes have changed
if {$pad_count == 0} {
  utl::error FLW 920 "No 96 nm M4 via pad found over the SRAM power pins."
}
utl::info FLW 921 "$pad_count SRAM pin pads widened to 120 nm on M4."
