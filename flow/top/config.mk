export PLATFORM         = asap7
export DESIGN_NAME      = cca_top
export DESIGN_NICKNAME  = cca_top

export TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR  ?= $(abspath $(TOP_FLOW_DIR)/../..)

# sources
# The partitions are black boxes here: their Liberty view stands in for rtl/segment.
export VERILOG_FILES ?= $(sort $(shell find $(PROJECT_DIR)/rtl/top -name '*.v')) \
                        $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.v))
export SDC_FILE      ?= $(PROJECT_DIR)/constraints/top/cca_top.sdc
export TOP_SDC_FILE  := $(SDC_FILE)

# partition abstract, one Liberty view a corner
export SEGMENT_VIEWS    ?= $(PROJECT_DIR)/build/segment/views
export SEGMENT_LEF      ?= $(SEGMENT_VIEWS)/cca_segment.lef
export SEGMENT_LIB_SLOW ?= $(SEGMENT_VIEWS)/cca_segment_slow.lib
export SEGMENT_LIB_FAST ?= $(SEGMENT_VIEWS)/cca_segment_fast.lib
export SEGMENT_GDS      ?= $(PROJECT_DIR)/build/segment/results/asap7/cca_segment/eco/6_final.gds

# macros
TOP_SRAM_NAMES = fakeram7_64x28 fakeregfile_64x64
export ADDITIONAL_LEFS = $(SEGMENT_LEF) $(foreach m,$(TOP_SRAM_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
TOP_SRAM_LIBS = $(foreach m,$(TOP_SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export ADDITIONAL_LIBS = $(SEGMENT_LIB_SLOW) $(TOP_SRAM_LIBS)
export ADDITIONAL_GDS  = $(SEGMENT_GDS)
export GDS_ALLOW_EMPTY = fake.*

# corners
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_SRAM_LIBS) $(SEGMENT_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_SRAM_LIBS) $(SEGMENT_LIB_FAST)

# synthesis
export ASAP7_USE_VT   = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 943

# scan flops replace the plain ones before the floorplan, as in the partition
export POST_SYNTH_TCL = $(PROJECT_DIR)/flow/common/scan_swap.tcl
# the TAP is not scanned
export SCAN_EXCLUDE   = u_tap/*

# floorplan
# The outline is derived from the partition's abstract and the top's own cell area in outline.tcl.
export TOP_START_UTILIZATION = 52
export TOP_CHANNEL_MAX       = 12
export PRE_FLOORPLAN_TCL     = $(TOP_FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL    = $(TOP_FLOW_DIR)/keepout.tcl
export MACRO_PLACEMENT_TCL   = $(TOP_FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO      = 2 2
export MACRO_ROWS_HALO_X     = 2
export MACRO_ROWS_HALO_Y     = 2
export PDN_TCL               = $(TOP_FLOW_DIR)/pdn.tcl
# The SRAMs have no layout, so each grid via pad on their M4 pins stands alone in the GDS;
# it is drawn 504 nm long along its pin for M4.W.3.
export POST_PDN_TCL          = $(PROJECT_DIR)/flow/common/sram_pads.tcl

# place
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export IO_PLACER_H          = M4
export IO_PLACER_V          = M7
export PLACE_DENSITY        = 0.62
export PRE_GLOBAL_PLACE_TCL  = $(TOP_FLOW_DIR)/port_buffers.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/place_post.tcl
# gpl leaves the odd cell on the notch, which lies beyond the legaliser's default reach
export DETAIL_PLACEMENT_ARGS = -max_displacement {150 110}

# clock tree
export PRE_CTS_TCL            = $(TOP_FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(TOP_FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export HOLD_SLACK_MARGIN      = 15
export SETUP_SLACK_MARGIN     = 0
# cts_post.tcl: register clock pin slew in ps at the slow corner before routing, and the
# largest offset in ps of a MAC link register from the links' mean arrival, moved in um
export CTS_SEGMENT_CLOCK_INVERTER = INVx1_ASAP7_75t_R
export CTS_CLOCK_SLEW_TARGET      = 60
export CTS_LINK_SKEW_LIMIT        = 25
export CTS_LINK_REACH             = 25

# route
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export PRE_GLOBAL_ROUTE_TCL  = $(TOP_FLOW_DIR)/pins_align.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/route_post.tcl
export PRE_FINAL_REPORT_TCL  = $(TOP_FLOW_DIR)/final_rc.tcl
