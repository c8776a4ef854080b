# the partition is a block again for detailed routing and every later stage
[[ord::get_db] findMaster cca_segment] setType BLOCK

# As a core cell the partition was given preferred access points on each pin,
# which no block keeps. The detailed router frees the master's access points
# when it writes its own, and then crashed on these stale references
# (signal 11 in dbITerm::setAccessPoint after a clean route).
set cleared 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "cca_segment"} {
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
      incr cleared
    }
  }
}
utl::info FLW 9043 "preferred access points cleared on $cleared partition pins"
