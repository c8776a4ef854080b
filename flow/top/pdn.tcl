add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M5/M6 straps feed the top's own rows, M7 carries the current down to them
# and to the SRAMs, and the M8/M9 mesh takes the bumps. The deck allows M7 no wider than
# 640 nm, so the top's own area gets an M7 pair every 2.7 um, twice as many as the
# partitions, instead of wider straps. M8 and M9 carry no signals, so their straps sit
# just inside the deck's 2 um width and 1 um spacing; at a 10.8 um pitch partition 3
# alone dropped 2.05%.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.6 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width 1.96 -spacing 1.04 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.96 -spacing 1.04 -pitch 6.0 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# V6 and V8 arrays at pdngen's default pitch break the deck's cut spacing
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Over the partitions the M7 pairs stay 5.4 um apart and land on their M6 pins. The
# south pins' wires cross P2 on M7 alone, between these straps.
define_pdn_grid -name segment -voltage_domains CORE -macro -cells cca_segment \
  -halo {0 0 0 0}
add_pdn_stripe -grid segment -layer M7 -width 0.544 -spacing 0.6 -pitch 5.4 -offset 1.0
add_pdn_connect -grid segment -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid segment -layers {M7 M8}

# Each top SRAM gets M5 and M6 straps of its own, which meet every M4 pin every 0.72 um,
# and joins the M7 straps that pass over it. With only the top's 5.4 um M5 straps, a
# 64x28 reached M6 through two vias and dropped 5.6% at sign-off.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram7_64x28 fakeregfile_64x64} -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 0.144 -pitch 0.72 -offset 1.0
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.112 -pitch 0.8 -offset 0.4
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
