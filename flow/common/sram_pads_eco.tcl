# the SRAM pin pads of a routed database redrawn in place
read_db $::env(RESULTS_DIR)/6_1_fill.odb
source [file join [file dirname [info script]] sram_pads.tcl]
write_db $::env(RESULTS_DIR)/6_1_fill.odb
