export PLATFORM = asap7
export DESIGN_NAME = cca_segment
export DESIGN_NICKNAME = cca_segment

export PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export SEGMENT_FLOW := $(PROJECT_ROOT)/flow/segment
export COMMON_FLOW := $(PROJECT_ROOT)/flow/common

# sources
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/segment/*.v $(PROJECT_ROOT)/rtl/segment/*/*.v)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.v))
export SDC_FILE = $(PROJECT_ROOT)/constraints/segment/cca_segment.sdc
export SEGMENT_SDC = $(SDC_FILE)

# SRAM views: the kit's LEF and typical Liberty, used at both corners
export SRAM_NAMES = fakeram7_64x28 fakeram7_128x64 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# corners: synthesis maps at the slow corner, the back end repairs at slow and fast
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# threshold voltages: LVT gives the flops and clock buffers; SLVT is held to 28% of cells
export ASAP7_USE_VT = LVT RVT SLVT

# synthesis
# The stock full-adder map and the generic ABC pass both give adder chains
# that are far too slow for 943 ps at the slow corner.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 943
export SYNTH_HIERARCHICAL ?= 0

# scan flops replace the plain ones before the floorplan
export POST_SYNTH_TCL = $(COMMON_FLOW)/scan_swap.tcl

# floorplan
# Synthesis gives 6,823 um2 of standard cells with scan flops. At 52% of
# the core less the SRAMs (1,239 um2) the core is 14,360 um2, taken as
# 120.096 by 118.8 um (52.4%): a whole number of 0.432 um columns and
# 2.16 um row pairs. The margin of 2.16 um keeps the pins clear of the rows.
export DIE_AREA = 0 0 124.416 123.12
export CORE_AREA = 2.16 2.16 122.256 120.96
export MACRO_PLACEMENT_TCL = $(SEGMENT_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export FOOTPRINT_TCL = $(SEGMENT_FLOW)/pins.tcl
export PDN_TCL = $(SEGMENT_FLOW)/pdn.tcl
export POST_PDN_TCL = $(COMMON_FLOW)/sram_pads.tcl

# Repair aims 20% under Liberty's slew and capacitance limits, since routed
# wires add to what placement estimates.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# placement, then chains stitched by location
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(SEGMENT_FLOW)/scan_stitch.tcl
export TNS_END_PERCENT = 100

# clock tree
export PRE_CTS_TCL = $(SEGMENT_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(SEGMENT_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Flat timing read hold inside a partition up to 16 ps worse than the
# partition alone, most of it from a slow clock pin that is now buffered;
# 20 ps leaves room for the rest.
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 0

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# reports
export SKIP_REPORT_METRICS ?= 0
