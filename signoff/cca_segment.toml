include = "signoff/cca_segment.limits.toml"
design = "designs/cca_segment.json"

[files]
synth = "build/segment/results/asap7/cca_segment/base/1_2_yosys.v"
odb = "build/segment/results/asap7/cca_segment/eco/6_final.odb"
gds = "build/segment/results/asap7/cca_segment/eco/6_final.gds"

# The kit's deck runs on sampled windows, none of which falls on the SRAMs,
# so the one rule that the SRAM pin pads broke is also run on the whole layout.
[decks]
own = ["signoff/rules/m4_height.drc"]

[[mode]]
name = "func"
sdc = ["constraints/segment/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/segment/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/segment/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/segment/bist.sdc"]

# The lockup latch at the end of each scan segment passes the last bit half a
# period after the edge, so scan_out keeps 60% of the period inside.
[[timing.port]]
name = ["scan_out*"]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# The top launches every partition input from a register beside the channel
# and takes every output into one, across at most 12 um of channel and 90 um
# of route to the elbow. That side takes 60% of the period, the partition 40%.
[[timing.port]]
name = "*"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[macro]]
name = "fakeram7_64x28"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x28.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x28.lib"
model = ["rtl/macros/fakeram7_64x28.v"]

[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib"
model = ["rtl/macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib"
model = ["rtl/macros/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after synthesis and are stitched by placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at the end of each scan segment, transparent while core_clk is low, so that the top's next flop on another tree takes the bit half a period later"

[[allow]]
what = "constant_output"
names = ["cfg_rdata[27]", "cfg_rdata[29]", "cfg_rdata[31]"]
reason = "read data bits that no partition register has, which read as zero"

[[allow]]
what = "constant_output"
names = ["evt_data[40]", "evt_data[41]", "evt_data[47]"]
reason = "the event's reserved bits 41:40 and the top bit of its kind, whose codes run from 1 to 5"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "write data bits above the widest partition register"
