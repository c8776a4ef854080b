include = ["signoff/cca_top.limits.toml", "flow/top/bump_sources.toml"]
design = "design.json"

[vars]
segment_views = "build/segment/views"

[files]
synth = "build/top/results/asap7/cca_top/base/1_2_yosys.v"
odb = "build/top/results/asap7/cca_top/final/6_final.odb"
gds = "build/top/results/asap7/cca_top/final/6_final.gds"

# The kit's deck runs on sampled windows, none of which falls on the SRAMs,
# so the one rule that the SRAM pin pads broke is also run on the whole layout.
[decks]
own = ["signoff/rules/m4_height.drc"]

[[mode]]
name = "func"
sdc = ["constraints/top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/top/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/top/bist.sdc"]

# partitions, hardened from their own flow
[[macro]]
name = "cca_segment"
lef = "$segment_views/cca_segment.lef"
gds = "build/segment/results/asap7/cca_segment/eco/6_final.gds"
lib = { slow = "$segment_views/cca_segment_slow.lib", typical = "$segment_views/cca_segment_typ.lib", fast = "$segment_views/cca_segment_fast.lib" }

# SRAMs of the top and, inside the partitions, of every segment
[[macro]]
name = "fakeram7_64x28"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x28.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x28.lib"
model = ["rtl/macros/fakeram7_64x28.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
model = ["rtl/macros/fakeregfile_64x64.v"]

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

# sample FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_sample_fifo*write_gray*"]
reason = "Gray write pointer into the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_sample_fifo*read_gray*", "u_sample_fifo*reader_running*"]
reason = "Gray read pointer and the reader's running flag into the sample domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_sample_fifo*drop_code*", "u_sample_fifo.drop_binary[7]"]
reason = "Gray count of dropped samples into the core domain; synthesis merges its top bit with the binary count's, which is equal"

[[crossing]]
scheme = "qualified"
from = ["u_sample_fifo*storage*"]
reason = "FIFO words, read only after the synchronized write pointer has passed them"

# BIST between TCK and the core
[[crossing]]
scheme = "synchroniser"
from = ["u_tap*enable*"]
reason = "BIST enable level from the TAP into the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist_control*all_done*"]
reason = "BIST done into the TCK domain"

[[crossing]]
scheme = "qualified"
from = ["u_bist_control*all_fail*"]
reason = "fail bits, copied into TCK when the synchronized done rises and stable from before it"

# asynchronous resets, each into reset synchronizers only; core_rst_n also
# reaches the copies in the sample and TCK domains
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "sample_rst_n", "trst_n"]
reason = "asynchronous reset inputs, asserted asynchronously and released by a synchronizer in each domain"

# partition outputs that the partition ties low, so that its view gives them no arc
[[crossing]]
scheme = "static"
from = ["u_segment*.cfg_rdata[27]", "u_segment*.cfg_rdata[29]", "u_segment*.cfg_rdata[31]", "u_segment*.evt_data[47]"]
reason = "constant zero: read data bits above every partition register and the top bit of the event kind"

# scan links from the sample tree's lockup latches into partition 3
[[crossing]]
scheme = "other"
from = ["scan_lockup_30_segment", "scan_lockup_31_segment"]
to = ["u_segment3.scan_in"]
reason = "scan only: the partition's scan_in reaches only the scan input of one flop, which takes it only with scan_en high; shift times both clocks together"

[[inserted]]
hold = { scan_en = 0, "u_segment*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after synthesis and are stitched by placement. The partitions' scan inputs, which synthesis ties low, are held at 0 in the comparison, since a partition reads them only at the scan input of one flop, which takes it only with scan_en high (chain check scan_only_links)"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches after the last flop before each change of clock tree on a chain (top to partition and sample to core), transparent while the launching clock is low"

[[allow]]
what = "unread_input"
names = ["mac_in_data[40]", "mac_in_data[41]", "mac_in_data[42]", "mac_in_data[43]", "mac_in_data[44]", "mac_in_data[45]", "mac_in_data[46]", "mac_in_data[47]"]
reason = "reserved bits 47:40 of a MAC request, which the design ignores"

[[retimed]]
registers = ["u_decoder.u_viterbi.pending_address", "u_report_queue.lsig_word"]
reason = "synthesis drops the bits that hold a constant (the report type in lsig_word, the fixed bit of pending_address) and merges the other pending_address bits with the equal bits of the block registers"
