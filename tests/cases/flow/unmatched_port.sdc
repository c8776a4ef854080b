source [file join [file dirname [info script]] ../../../constraints/segment/cca_segment.sdc]

# a port that the partition does not have
set_input_delay 100 -clock core_clk [get_ports cfg_strobe]
