# The platform gives M8 and M9 no resistance, which stops the grid analysis of the final
# report (PSM-0021). These are the extraction rules' values, in ohm per um.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# OpenDB reserves its own obstructions over the notch of the L outline, and the stock
# report stops (ODB-1111) when it deletes every obstruction before writing the DEF.
# The DEF's die polygon already leaves the notch out, so they are released here.
set released 0
foreach obstruction [[ord::get_db_block] getObstructions] {
  if {[$obstruction isSystemReserved]} {
    $obstruction setIsSystemReserved 0
    incr released
  }
}
utl::info FLW 9044 "$released notch obstructions released for the final DEF"
