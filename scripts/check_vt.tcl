# openroad -exit -no_init scripts/check_vt.tcl with CHECK_DB set, and
# SLVT_LIMIT in percent (28 by default, the specification's share)
read_db $::env(CHECK_DB)
set limit [expr {[info exists ::env(SLVT_LIMIT)] ? $::env(SLVT_LIMIT) : 28.0}]

# standard cells by threshold voltage, taps and fill aside
set counts [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  }
}
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
set share [expr {$total ? 100.0 * [dict get $counts SL] / $total : 0.0}]
puts [format "Vt: %d cells, LVT %d, RVT %d, SLVT %d (%.1f%%, limit %.1f%%)" $total \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share $limit]
if {$total == 0 || $share > $limit} {
  puts "FAIL SLVT share of [file tail $::env(CHECK_DB)]"
  exit 1
}
