# The top's database carries the partition abstract that it was built on. The
# ECO takes the abstract of the partition as handed off: a new master is read
# from its LEF, the four instances move onto it and the old master goes.
proc take_partition_abstract {lef} {
  set db [ord::get_db]
  set old [$db findMaster cca_segment]
  set old_lib [$old getLib]
  set lib [odb::read_lef $db $lef]
  if {$lib eq "NULL"} {
    utl::error FLW 9050 "No library read from $lef."
  }
  set new [$lib findMaster cca_segment]
  if {$new eq "NULL"} {
    utl::error FLW 9051 "$lef has no cca_segment."
  }
  if {[$new getWidth] != [$old getWidth] || [$new getHeight] != [$old getHeight]} {
    utl::error FLW 9052 "The partition abstract in $lef has another size."
  }
  $new setType [$old getType]
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getMaster] eq $old} {
      if {![$inst swapMaster $new]} {
        utl::error FLW 9053 "[$inst getName] did not take the abstract in $lef."
      }
      incr moved
    }
  }
  odb::dbMaster_destroy $old
  if {[llength [$old_lib getMasters]] == 0} {
    odb::dbLib_destroy $old_lib
  }
  utl::info FLW 9054 "$moved partitions on the abstract in $lef ([llength [$new getObstructions]] obstructions)."
}
