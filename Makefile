FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
PYTHON_EXE ?= python3
OPENROAD ?= openroad
SIGNOFF ?= signoff

# The platform assigns its own list after the design's, so the list goes on
# the command line. DFFHQx4 has no scan twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

SEGMENT_WORK = $(CURDIR)/build/segment
SEGMENT_BASE = $(SEGMENT_WORK)/results/asap7/cca_segment/base
# the partition as handed off: the ECO on the routed base
SEGMENT_RESULTS = $(SEGMENT_WORK)/results/asap7/cca_segment/eco
# the ECO's router markers, which must be none
SEGMENT_ECO_DRC = $(SEGMENT_WORK)/reports/asap7/cca_segment/eco/6_eco_drc.rpt
SEGMENT_VIEWS = $(SEGMENT_WORK)/views
TOP_WORK = $(CURDIR)/build/top
TOP_BASE = $(TOP_WORK)/results/asap7/cca_top/base
TOP_ECO = $(TOP_WORK)/results/asap7/cca_top/eco
# the top as handed off: the ECO on the routed base
TOP_RESULTS = $(TOP_ECO)
TOP_ECO_DRC = $(TOP_WORK)/reports/asap7/cca_top/eco/6_eco_drc.rpt
# the first round's result, which the second round starts from
TOP_ECO_FIRST = $(TOP_WORK)/results/asap7/cca_top/eco_first
HANDOFF = $(CURDIR)/build/handoff

SEGMENT_FLOW = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/segment/config.mk \
	WORK_HOME=$(SEGMENT_WORK) NUM_CORES=$(NUM_CORES) 'DONT_USE_CELLS=$(DONT_USE_CELLS)'
TOP_FLOW = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
	WORK_HOME=$(TOP_WORK) NUM_CORES=$(NUM_CORES) 'DONT_USE_CELLS=$(DONT_USE_CELLS)' \
	SEGMENT_VIEWS=$(SEGMENT_VIEWS)

.PHONY: all synth place route gds views handoff signoff checks ci model clean \
	segment-synth segment-place segment-route segment-gds segment-eco segment-early segment-check \
	top-synth top-place top-route top-gds top-eco synth-sweep

all: gds

# partition
segment-synth:
	$(SEGMENT_FLOW) synth

segment-place:
	$(SEGMENT_FLOW) place

segment-route:
	$(SEGMENT_FLOW) route

segment-gds:
	$(SEGMENT_FLOW) finish

# ECO on the routed partition: the slew fix and the chains re-stitched by
# nearest neighbour, rerouted incrementally. A second round, on the first
# round's own extraction, buffers scan inputs on nets still over the slew
# limit. Then the flow's final report and GDS of the eco variant.
segment-eco: $(SEGMENT_RESULTS)/6_final.gds

# A detailed route that stops on pins without access (DRT-1231) leaves the
# round's database with those nets cleared, and a new session routes it.
segment_eco_reroute = for attempt in 1 2 3; do \
		test -f $(SEGMENT_RESULTS)/6_0_eco_unrouted.odb || exit 1; \
		$(SEGMENT_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/segment/eco_route.tcl \
			RUN_LOG_NAME_STEM=6_0_eco_route_$(1)$$attempt ECO_BASE=$(SEGMENT_BASE) && break; \
		test $$attempt -lt 3 || exit 1; \
	done

$(SEGMENT_RESULTS)/6_final.gds: flow/segment/eco.tcl flow/segment/eco_route.tcl flow/segment/eco_repair.tcl flow/segment/scan_order.tcl flow/segment/eco_steps.tcl flow/common/sram_pads.tcl flow/common/sram_pads_eco.tcl | segment-gds
	$(SEGMENT_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/segment/eco.tcl \
		RUN_LOG_NAME_STEM=6_0_eco ECO_BASE=$(SEGMENT_BASE) || \
		$(call segment_eco_reroute,first)
	test -f $(SEGMENT_ECO_DRC) && test ! -s $(SEGMENT_ECO_DRC)
	$(SEGMENT_FLOW) FLOW_VARIANT=eco do-6_report
	$(SEGMENT_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/segment/eco_repair.tcl \
		RUN_LOG_NAME_STEM=6_0_eco_repair || \
		$(call segment_eco_reroute,repair)
	test -f $(SEGMENT_ECO_DRC) && test ! -s $(SEGMENT_ECO_DRC)
	$(SEGMENT_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/common/sram_pads_eco.tcl \
		RUN_LOG_NAME_STEM=6_0_eco_pads
	$(SEGMENT_FLOW) FLOW_VARIANT=eco do-6_report do-gds

# CI stops the partition at global placement and holds it to its constraints
segment-early:
	$(SEGMENT_FLOW) $(SEGMENT_BASE)/3_3_place_gp.odb

segment-check:
	$(SEGMENT_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_placed.tcl \
		CHECK_DB=$(SEGMENT_BASE)/3_3_place_gp.odb

# Liberty for each corner in a session of its own, since a session with
# several corners gives every view the slow clock-to-output
views: segment-eco
	mkdir -p $(SEGMENT_VIEWS)
	for corner in slow typ fast; do \
		$(SEGMENT_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/write_views.tcl \
			VIEW_CORNER=$$corner VIEW_SOURCE=$(SEGMENT_RESULTS)/6_final.odb \
			VIEW_SPEF=$(SEGMENT_RESULTS)/6_final.spef VIEW_DIR=$(SEGMENT_VIEWS) || exit 1; \
	done

# top
top-synth: views
	$(TOP_FLOW) synth

top-place: views
	$(TOP_FLOW) place

top-route: views
	$(TOP_FLOW) route

top-gds: views
	$(TOP_FLOW) finish

# ECO on the routed top, on the partition's abstract as handed off: slew, the
# MAC output budgets and hold with margin for sign-off's extraction, rerouted
# incrementally with M6 kept free over the top SRAMs. A second round, on the
# first round's own extraction, repairs slew to 300 ps, pads hold on paths from
# ports and partition outputs, and takes nets off the SRAMs that the first
# round's route left across them.
top-eco: $(TOP_ECO)/6_final.gds

top_eco_reroute = for attempt in 1 2 3; do \
		test -f $(TOP_ECO)/6_0_eco_unrouted.odb || exit 1; \
		$(TOP_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/top/eco_route.tcl \
			RUN_LOG_NAME_STEM=6_0_eco_route_$(1)$$attempt ECO_BASE=$(2) && break; \
		test $$attempt -lt 3 || exit 1; \
	done

top_eco_markers = test -f $(TOP_ECO_DRC) && \
	{ ! test -s $(TOP_ECO_DRC) || echo "top-eco: the router left $$(grep -c '^violation type' $(TOP_ECO_DRC)) markers in $(TOP_ECO_DRC)"; }

$(TOP_ECO)/6_final.gds: flow/top/eco.tcl flow/top/eco_repair.tcl flow/top/eco_edits.tcl flow/top/abstract.tcl flow/top/eco_route.tcl flow/segment/eco_steps.tcl flow/common/sram_pads.tcl flow/common/sram_pads_eco.tcl | top-gds
	$(TOP_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/top/eco.tcl \
		RUN_LOG_NAME_STEM=6_0_eco ECO_BASE=$(TOP_BASE) || \
		$(call top_eco_reroute,first,$(TOP_BASE))
	$(top_eco_markers)
	$(TOP_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/common/sram_pads_eco.tcl \
		RUN_LOG_NAME_STEM=6_0_eco_pads
	$(TOP_FLOW) FLOW_VARIANT=eco do-6_report
	rm -rf $(TOP_ECO_FIRST)
	mkdir -p $(TOP_ECO_FIRST)
	cp $(TOP_ECO)/6_final.odb $(TOP_ECO)/6_final.sdc $(TOP_ECO)/6_final.spef $(TOP_ECO_DRC) $(TOP_ECO_FIRST)
	$(TOP_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/top/eco_repair.tcl \
		RUN_LOG_NAME_STEM=6_0_eco_repair ECO_BASE=$(TOP_ECO_FIRST) || \
		$(call top_eco_reroute,repair,$(TOP_ECO_FIRST))
	# sign-off's routing check judges what the router leaves
	$(top_eco_markers)
	$(TOP_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/common/sram_pads_eco.tcl \
		RUN_LOG_NAME_STEM=6_0_eco_repair_pads
	$(TOP_FLOW) FLOW_VARIANT=eco do-6_report do-gds

synth: segment-synth top-synth
place: segment-place top-place
route: segment-route top-route
gds: segment-eco top-eco

# hand-off: GDS, LEF, Liberty, netlist, SPEF, SDC, pin and chain order of
# both levels from their final databases, with a manifest
HANDOFF_WORK = $(HANDOFF)-work
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift capture bist
HANDOFF_SEGMENT = $(HANDOFF)/cca_segment
HANDOFF_TOP = $(HANDOFF)/cca_top
HANDOFF_SEGMENT_FLOW = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/segment/config.mk \
	WORK_HOME=$(HANDOFF_WORK)/segment NUM_CORES=$(NUM_CORES) 'DONT_USE_CELLS=$(DONT_USE_CELLS)'
HANDOFF_TOP_FLOW = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
	WORK_HOME=$(HANDOFF_WORK)/top NUM_CORES=$(NUM_CORES) 'DONT_USE_CELLS=$(DONT_USE_CELLS)' \
	SEGMENT_VIEWS=$(HANDOFF_SEGMENT)

handoff: gds
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_SEGMENT) $(HANDOFF_TOP) $(HANDOFF_WORK)
	for file in $(SEGMENT_RESULTS)/6_final.odb $(SEGMENT_RESULTS)/6_final.gds $(SEGMENT_RESULTS)/6_final.v \
		$(SEGMENT_RESULTS)/6_final.spef $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds \
		$(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.spef; do \
		test -s $$file || { echo "handoff: $$file is missing or empty"; exit 1; }; \
	done

	# Liberty, one corner a session, and the abstract with the slow corner.
	# The top's models load the partition's from this hand-off.
	for corner in $(HANDOFF_CORNERS); do \
		$(HANDOFF_SEGMENT_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/write_handoff.tcl \
			RUN_LOG_NAME_STEM=handoff_$$corner HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_SEGMENT) \
			HANDOFF_DB=$(SEGMENT_RESULTS)/6_final.odb HANDOFF_SPEF=$(SEGMENT_RESULTS)/6_final.spef || exit 1; \
	done
	for corner in $(HANDOFF_CORNERS); do \
		$(HANDOFF_TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/write_handoff.tcl \
			RUN_LOG_NAME_STEM=handoff_$$corner HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_TOP) \
			HANDOFF_DB=$(TOP_RESULTS)/6_final.odb HANDOFF_SPEF=$(TOP_RESULTS)/6_final.spef \
			HANDOFF_SEGMENT_LIB=$(HANDOFF_SEGMENT)/cca_segment_$$corner.lib || exit 1; \
	done

	# pin order
	PIN_DB=$(SEGMENT_RESULTS)/6_final.odb PIN_TABLE=$(HANDOFF_SEGMENT)/cca_segment.pins \
		$(OPENROAD) -exit -no_init -threads $(NUM_CORES) scripts/pin_order.tcl
	PIN_DB=$(TOP_RESULTS)/6_final.odb PIN_TABLE=$(HANDOFF_TOP)/cca_top.pins \
		$(OPENROAD) -exit -no_init -threads $(NUM_CORES) scripts/pin_order.tcl

	# GDS, the top's with the partition cell checked against the partition's own
	cp $(SEGMENT_RESULTS)/6_final.gds $(HANDOFF_SEGMENT)/cca_segment.gds
	$(PYTHON_EXE) scripts/merge_gds.py $(TOP_RESULTS)/6_final.gds $(SEGMENT_RESULTS)/6_final.gds \
		$(HANDOFF_TOP)/cca_top.gds > $(HANDOFF_WORK)/merge_gds.log
	cat $(HANDOFF_WORK)/merge_gds.log

	# netlists, parasitics and constraints by mode
	cp $(SEGMENT_RESULTS)/6_final.v $(HANDOFF_SEGMENT)/cca_segment.v
	cp $(SEGMENT_RESULTS)/6_final.spef $(HANDOFF_SEGMENT)/cca_segment.spef
	cp $(TOP_RESULTS)/6_final.v $(HANDOFF_TOP)/cca_top.v
	cp $(TOP_RESULTS)/6_final.spef $(HANDOFF_TOP)/cca_top.spef
	for mode in $(HANDOFF_MODES); do \
		cp constraints/segment/$$mode.sdc $(HANDOFF_SEGMENT)/cca_segment_$$mode.sdc && \
		cp constraints/top/$$mode.sdc $(HANDOFF_TOP)/cca_top_$$mode.sdc || exit 1; \
	done

	# Chain order of each level and of the whole design. The tracer exits 1
	# when one of its checks fails, which the project checks judge, so here
	# a run counts once it has reached its verdict.
	CHECK_DB=$(SEGMENT_RESULTS)/6_final.odb CHAIN_ORDER=$(HANDOFF_SEGMENT)/cca_segment.chains \
		$(OPENROAD) -exit -no_init -threads $(NUM_CORES) scripts/scan_chains.tcl > $(HANDOFF_WORK)/chains_cca_segment.log 2>&1 \
		|| grep -q '^scan_chains: [0-9]* checks fail' $(HANDOFF_WORK)/chains_cca_segment.log
	CHECK_DB=$(TOP_RESULTS)/6_final.odb CHAIN_ORDER=$(HANDOFF_TOP)/cca_top.chains \
		SEGMENT_CHAINS=$(HANDOFF_SEGMENT)/cca_segment.chains \
		$(OPENROAD) -exit -no_init -threads $(NUM_CORES) scripts/scan_chains.tcl > $(HANDOFF_WORK)/chains_cca_top.log 2>&1 \
		|| grep -q '^scan_chains: [0-9]* checks fail' $(HANDOFF_WORK)/chains_cca_top.log
	$(PYTHON_EXE) scripts/flat_chains.py $(HANDOFF_TOP)/cca_top.chains $(HANDOFF_SEGMENT)/cca_segment.chains \
		$(HANDOFF_TOP)/cca_top_flat.chains

	$(PYTHON_EXE) scripts/handoff_manifest.py --handoff $(HANDOFF) --work $(HANDOFF_WORK) \
		--segment $(SEGMENT_RESULTS) --top $(TOP_RESULTS) --rules $(wildcard $(FLOW_HOME)/platforms/asap7/*.rules)

# Every level from a clean build, then the sign-off of each and the
# project's own checks. The partition must pass before the top is judged.
signoff:
	rm -rf $(SEGMENT_WORK)/results $(SEGMENT_WORK)/logs $(SEGMENT_WORK)/objects $(SEGMENT_WORK)/reports \
		$(SEGMENT_VIEWS) $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/objects $(TOP_WORK)/reports
	$(MAKE) handoff
	$(SIGNOFF) run signoff/cca_segment.toml
	$(SIGNOFF) run signoff/cca_top.toml
	SEGMENT_RESULTS=$(SEGMENT_RESULTS) bash scripts/project_checks.sh

# the project's own checks alone, on the databases that stand
checks:
	SEGMENT_RESULTS=$(SEGMENT_RESULTS) bash scripts/project_checks.sh

ci:
	bash .ci/run

# reference model: regenerates the test vectors
model:
	$(PYTHON_EXE) model/gen_segment_cases.py
	$(PYTHON_EXE) model/gen_top_cases.py

# synthesis of the correlator widths, for the cell counts in runs/
synth-sweep:
	for taps in 8 12 16; do \
		$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/segment/config.mk \
			WORK_HOME=$(CURDIR)/build/synth_sweep/taps$$taps NUM_CORES=$(NUM_CORES) \
			'DONT_USE_CELLS=$(DONT_USE_CELLS)' VERILOG_TOP_PARAMS="CORR_TAPS $$taps" synth || exit 1; \
	done

clean:
	rm -rf $(SEGMENT_WORK)/results $(SEGMENT_WORK)/logs $(SEGMENT_WORK)/objects $(SEGMENT_WORK)/reports \
		$(SEGMENT_VIEWS) $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/objects $(TOP_WORK)/reports \
		$(HANDOFF)
