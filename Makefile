FLOW_HOME ?= /opt/orfs/flow
# threads of the tools outside the two flows (hand-off views, checks)
NUM_CORES ?= 8
PYTHON_EXE ?= python3
OPENROAD ?= openroad
SIGNOFF ?= signoff

SEGMENT_WORK = $(CURDIR)/build/segment
SEGMENT_BASE = $(SEGMENT_WORK)/results/asap7/cca_segment/base
# the partition as handed off: the ECO on the routed base
SEGMENT_RESULTS = $(SEGMENT_WORK)/results/asap7/cca_segment/eco
# the ECO's router markers, which must be none
SEGMENT_ECO_DRC = $(SEGMENT_WORK)/reports/asap7/cca_segment/eco/6_eco_drc.rpt
SEGMENT_VIEWS = $(SEGMENT_WORK)/views
SEGMENT_VIEW_FILES = $(SEGMENT_VIEWS)/cca_segment.lef $(SEGMENT_VIEWS)/cca_segment_slow.lib \
	$(SEGMENT_VIEWS)/cca_segment_typ.lib $(SEGMENT_VIEWS)/cca_segment_fast.lib
TOP_WORK = $(CURDIR)/build/top
TOP_BASE = $(TOP_WORK)/results/asap7/cca_top/base
TOP_ECO = $(TOP_WORK)/results/asap7/cca_top/eco
# the top as handed off: the clock round on the ECO of the routed base
TOP_FINAL = $(TOP_WORK)/results/asap7/cca_top/final
TOP_RESULTS = $(TOP_FINAL)
TOP_ECO_DRC = $(TOP_WORK)/reports/asap7/cca_top/eco/6_eco_drc.rpt
# the first round's result, which the second round starts from
TOP_ECO_FIRST = $(TOP_WORK)/results/asap7/cca_top/eco_first
HANDOFF = $(CURDIR)/build/handoff

# Stage keys. Each stage of the two flows (a level's base, its ECO, the
# partition's views) ends in a stamp, build/keys/STAGE.done, which depends by
# date on build/keys/STAGE.key. The key lists the SHA-256 of everything the
# stage reads: its scripts, RTL, constraints, the views and GDS it takes from
# the partition, its own section of this file, the tools and the kit. It is
# rewritten only when one of them changes, so a checkout of the same files
# reuses what a build folder holds, and a stage is redone when the content of
# its inputs changes, whatever their dates. A redone stage starts from an
# empty variant folder.
KEYS = $(CURDIR)/build/keys
STAGE_KEY = $(PYTHON_EXE) scripts/stage_key.py
TOOL_ITEMS = 'command:$(OPENROAD) -version' 'command:yosys -V' $(FLOW_HOME)/Makefile \
	$(FLOW_HOME)/scripts $(FLOW_HOME)/platforms/asap7
# FORCE when one of the files is missing, so that the stage is made again
missing = $(if $(filter-out $(wildcard $(1)),$(1)),FORCE)
variant_dirs = $(foreach folder,results logs objects reports,$(1)/$(folder)/asap7/$(2)/$(3))

.PHONY: FORCE
FORCE:

# stage segment-flow
# The placer and router repeat a result only at the same thread count, so
# each level's flow runs at a fixed count, which its keys hold. The platform
# assigns its own list of cells not to use after the design's, so the list
# goes on the command line. DFFHQx4 has no scan twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
SEGMENT_THREADS = 12
SEGMENT_FLOW = $(MAKE) -j 1 -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/segment/config.mk \
	WORK_HOME=$(SEGMENT_WORK) NUM_CORES=$(SEGMENT_THREADS) 'DONT_USE_CELLS=$(DONT_USE_CELLS)'
# end segment-flow

# stage top-flow
TOP_THREADS = 12
TOP_FLOW = $(MAKE) -j 1 -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
	WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_THREADS) 'DONT_USE_CELLS=$(DONT_USE_CELLS)' \
	SEGMENT_VIEWS=$(SEGMENT_VIEWS)
# end top-flow

.PHONY: all synth place route gds views handoff signoff signoff-segment signoff-top signoff-top-alone signoff-checks bump-check checks ci model clean \
	segment-synth segment-place segment-route segment-gds segment-eco segment-early segment-check \
	top-synth top-place top-route top-gds top-eco top-final synth-sweep

all: gds

# partition, stage by stage while working (the flow's own dates decide)
segment-synth:
	$(SEGMENT_FLOW) synth

segment-place:
	$(SEGMENT_FLOW) place

segment-route:
	$(SEGMENT_FLOW) route

# stage segment-base
# the partition's flow to its routed and finished base
SEGMENT_BASE_INPUTS = rtl/segment rtl/common constraints/segment flow/segment/config.mk \
	flow/segment/macros.tcl flow/segment/pins.tcl flow/segment/pdn.tcl flow/segment/scan_stitch.tcl \
	flow/segment/pre_cts.tcl flow/segment/post_cts.tcl flow/common/scan_swap.tcl flow/common/sram_pads.tcl
SEGMENT_BASE_PRODUCTS = $(SEGMENT_BASE)/6_final.odb $(SEGMENT_BASE)/6_final.sdc $(SEGMENT_BASE)/6_final.spef

$(KEYS)/segment-base.key: FORCE
	$(STAGE_KEY) $@ -- $(TOOL_ITEMS) section:Makefile:segment-flow section:Makefile:segment-base \
		$(SEGMENT_BASE_INPUTS)

$(KEYS)/segment-base.done: $(KEYS)/segment-base.key $(call missing,$(SEGMENT_BASE_PRODUCTS))
	rm -f $@
	rm -rf $(call variant_dirs,$(SEGMENT_WORK),cca_segment,base)
	$(SEGMENT_FLOW) finish
	touch $@
# end segment-base

segment-gds: $(KEYS)/segment-base.done

# stage segment-eco
# ECO on the routed partition: the slew fix and the chains re-stitched by
# nearest neighbour, rerouted incrementally. A second round, on the first
# round's own extraction, repairs setup by sizing and buffers scan inputs on
# nets over the slew limit and on the outputs of flops that start a path short
# of setup. It runs twice, the second time on the first run's own extraction,
# since the sizing times the nets it changes on estimates. Then the flow's
# final report and GDS of the eco variant.
SEGMENT_ECO_INPUTS = flow/segment/eco.tcl flow/segment/eco_route.tcl flow/segment/eco_repair.tcl \
	flow/segment/scan_order.tcl flow/segment/eco_steps.tcl flow/top/eco_edits.tcl flow/common/sram_pads.tcl \
	flow/common/sram_pads_eco.tcl
SEGMENT_ECO_PRODUCTS = $(SEGMENT_RESULTS)/6_final.odb $(SEGMENT_RESULTS)/6_final.gds \
	$(SEGMENT_RESULTS)/6_final.v $(SEGMENT_RESULTS)/6_final.spef $(SEGMENT_RESULTS)/6_final.sdc

# A detailed route that stops on pins without access (DRT-1231) leaves the
# round's database with those nets cleared, and a new session routes it.
segment_eco_reroute = for attempt in 1 2 3; do \
		test -f $(SEGMENT_RESULTS)/6_0_eco_unrouted.odb || exit 1; \
		$(SEGMENT_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/segment/eco_route.tcl \
			RUN_LOG_NAME_STEM=6_0_eco_route_$(1)$$attempt ECO_BASE=$(SEGMENT_BASE) && break; \
		test $$attempt -lt 3 || exit 1; \
	done

# One run of the setup and slew repair on the eco variant's own extraction,
# the router's markers and the SRAM pads drawn again; $(1) tells the runs'
# logs apart.
define segment_eco_repair
$(SEGMENT_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/segment/eco_repair.tcl \
	RUN_LOG_NAME_STEM=6_0_eco_repair$(1) || \
	$(call segment_eco_reroute,repair$(1))
test -f $(SEGMENT_ECO_DRC) && test ! -s $(SEGMENT_ECO_DRC)
$(SEGMENT_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/common/sram_pads_eco.tcl \
	RUN_LOG_NAME_STEM=6_0_eco_pads$(1)
endef

$(KEYS)/segment-eco.key: FORCE
	$(STAGE_KEY) $@ -- section:Makefile:segment-flow section:Makefile:segment-eco $(SEGMENT_ECO_INPUTS)

$(KEYS)/segment-eco.done: $(KEYS)/segment-eco.key $(KEYS)/segment-base.done $(call missing,$(SEGMENT_ECO_PRODUCTS))
	rm -f $@
	rm -rf $(call variant_dirs,$(SEGMENT_WORK),cca_segment,eco)
	$(SEGMENT_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/segment/eco.tcl \
		RUN_LOG_NAME_STEM=6_0_eco ECO_BASE=$(SEGMENT_BASE) || \
		$(call segment_eco_reroute,first)
	test -f $(SEGMENT_ECO_DRC) && test ! -s $(SEGMENT_ECO_DRC)
	$(SEGMENT_FLOW) FLOW_VARIANT=eco do-6_report
	$(call segment_eco_repair,)
	$(SEGMENT_FLOW) FLOW_VARIANT=eco do-6_report
	$(call segment_eco_repair,_again)
	$(SEGMENT_FLOW) FLOW_VARIANT=eco do-6_report do-gds
	touch $@
# end segment-eco

segment-eco: $(KEYS)/segment-eco.done

# CI stops the partition at global placement and holds it to its constraints
segment-early:
	$(SEGMENT_FLOW) $(SEGMENT_BASE)/3_3_place_gp.odb

segment-check:
	$(SEGMENT_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_placed.tcl \
		CHECK_DB=$(SEGMENT_BASE)/3_3_place_gp.odb

# stage views
# Liberty for each corner in a session of its own, since a session with
# several corners gives every view the slow clock-to-output
$(KEYS)/views.key: FORCE
	$(STAGE_KEY) $@ -- section:Makefile:segment-flow section:Makefile:views scripts/write_views.tcl \
		scripts/trim_abstract.py

$(KEYS)/views.done: $(KEYS)/views.key $(KEYS)/segment-eco.done $(call missing,$(SEGMENT_VIEW_FILES))
	rm -f $@
	rm -rf $(SEGMENT_VIEWS)
	mkdir -p $(SEGMENT_VIEWS)
	for corner in slow typ fast; do \
		$(SEGMENT_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/write_views.tcl \
			VIEW_CORNER=$$corner VIEW_SOURCE=$(SEGMENT_RESULTS)/6_final.odb \
			VIEW_SPEF=$(SEGMENT_RESULTS)/6_final.spef VIEW_DIR=$(SEGMENT_VIEWS) || exit 1; \
	done
	touch $@
# end views

views: $(KEYS)/views.done

# top, stage by stage while working (the flow's own dates decide)
top-synth: views
	$(TOP_FLOW) synth

top-place: views
	$(TOP_FLOW) place

top-route: views
	$(TOP_FLOW) route

# stage top-base
# The top's flow to its routed and finished base, on the partition's views,
# which its key takes by content: views written again with the same content
# leave the top as it is. The partition's GDS is left out of the key, since
# only the base's own merged GDS takes it and no later stage reads that; the
# ECO stage merges the partition's GDS again and keys on it.
TOP_BASE_INPUTS = rtl/top rtl/common constraints/top flow/top/config.mk flow/top/plan.tcl \
	flow/top/outline.tcl flow/top/keepout.tcl flow/top/macros.tcl flow/top/pdn.tcl flow/top/pins.tcl \
	flow/top/port_buffers.tcl flow/top/place_post.tcl flow/top/scan_stitch.tcl flow/top/cts_pre.tcl \
	flow/top/cts_post.tcl flow/top/pins_align.tcl flow/top/sram_m6.tcl flow/top/route_post.tcl \
	flow/top/final_rc.tcl flow/segment/scan_order.tcl flow/common/scan_swap.tcl flow/common/sram_pads.tcl \
	$(SEGMENT_VIEW_FILES)
TOP_BASE_PRODUCTS = $(TOP_BASE)/6_final.odb $(TOP_BASE)/6_final.sdc $(TOP_BASE)/6_final.spef

$(KEYS)/top-base.key: FORCE | $(KEYS)/views.done
	$(STAGE_KEY) $@ -- $(TOOL_ITEMS) section:Makefile:top-flow section:Makefile:top-base $(TOP_BASE_INPUTS)

$(KEYS)/top-base.done: $(KEYS)/top-base.key $(call missing,$(TOP_BASE_PRODUCTS))
	rm -f $@
	rm -rf $(call variant_dirs,$(TOP_WORK),cca_top,base)
	$(TOP_FLOW) finish
	touch $@
# end top-base

top-gds: $(KEYS)/top-base.done

# stage top-eco
# ECO on the routed top, on the partition's abstract as handed off: slew, the
# MAC output budgets and hold with margin for sign-off's extraction, rerouted
# incrementally with M6 kept free over the top SRAMs. A second round, on the
# first round's own extraction, repairs slew to 300 ps, pads hold on paths from
# ports and partition outputs, and takes nets off the SRAMs that the first
# round's route left across them.
TOP_ECO_INPUTS = flow/top/eco.tcl flow/top/eco_repair.tcl flow/top/eco_edits.tcl flow/top/abstract.tcl \
	flow/top/eco_route.tcl flow/top/sram_m6.tcl flow/top/final_rc.tcl flow/top/route_post.tcl \
	flow/segment/eco_steps.tcl flow/common/sram_pads.tcl flow/common/sram_pads_eco.tcl \
	$(SEGMENT_VIEW_FILES) $(SEGMENT_RESULTS)/6_final.gds
TOP_ECO_PRODUCTS = $(TOP_ECO)/6_final.odb $(TOP_ECO)/6_final.gds $(TOP_ECO)/6_final.v \
	$(TOP_ECO)/6_final.spef $(TOP_ECO)/6_final.sdc

top_eco_reroute = for attempt in 1 2 3; do \
		test -f $(TOP_ECO)/6_0_eco_unrouted.odb || exit 1; \
		$(TOP_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/top/eco_route.tcl \
			RUN_LOG_NAME_STEM=6_0_eco_route_$(1)$$attempt ECO_BASE=$(2) && break; \
		test $$attempt -lt 3 || exit 1; \
	done

top_eco_markers = test -f $(TOP_ECO_DRC) && \
	{ ! test -s $(TOP_ECO_DRC) || echo "top-eco: the router left $$(grep -c '^violation type' $(TOP_ECO_DRC)) markers in $(TOP_ECO_DRC)"; }

$(KEYS)/top-eco.key: FORCE | $(KEYS)/views.done
	$(STAGE_KEY) $@ -- section:Makefile:top-flow section:Makefile:top-eco $(TOP_ECO_INPUTS)

$(KEYS)/top-eco.done: $(KEYS)/top-eco.key $(KEYS)/top-base.done $(call missing,$(TOP_ECO_PRODUCTS))
	rm -f $@
	rm -rf $(call variant_dirs,$(TOP_WORK),cca_top,eco) $(TOP_ECO_FIRST)
	$(TOP_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/top/eco.tcl \
		RUN_LOG_NAME_STEM=6_0_eco ECO_BASE=$(TOP_BASE) || \
		$(call top_eco_reroute,first,$(TOP_BASE))
	$(top_eco_markers)
	$(TOP_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/common/sram_pads_eco.tcl \
		RUN_LOG_NAME_STEM=6_0_eco_pads
	$(TOP_FLOW) FLOW_VARIANT=eco do-6_report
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
	touch $@
# end top-eco

top-eco: $(KEYS)/top-eco.done

# stage top-final
# A round of its own on the ECO stage's result. It sizes the repeaters of the
# MAC request's acceptance enable for slew, which the flat port reference
# needs, and puts a buffer halfway along the wire to each register clock pin
# over the typical corner's slew limit, which sign-off read on one sample
# input register. It keeps the ECO stage's edits and route, and reroutes only
# the nets it changes.
TOP_FINAL_INPUTS = flow/top/eco_final.tcl flow/top/eco_route.tcl flow/top/eco_edits.tcl \
	flow/top/sram_m6.tcl flow/top/final_rc.tcl flow/top/route_post.tcl flow/segment/eco_steps.tcl \
	flow/common/sram_pads_eco.tcl
TOP_FINAL_PRODUCTS = $(TOP_FINAL)/6_final.odb $(TOP_FINAL)/6_final.gds $(TOP_FINAL)/6_final.v \
	$(TOP_FINAL)/6_final.spef $(TOP_FINAL)/6_final.sdc
TOP_FINAL_DRC = $(TOP_WORK)/reports/asap7/cca_top/final/6_eco_drc.rpt

$(KEYS)/top-final.key: FORCE | $(KEYS)/views.done
	$(STAGE_KEY) $@ -- section:Makefile:top-flow section:Makefile:top-final $(TOP_FINAL_INPUTS)

$(KEYS)/top-final.done: $(KEYS)/top-final.key $(KEYS)/top-eco.done $(call missing,$(TOP_FINAL_PRODUCTS))
	rm -f $@
	rm -rf $(call variant_dirs,$(TOP_WORK),cca_top,final)
	$(TOP_FLOW) FLOW_VARIANT=final run RUN_SCRIPT=$(CURDIR)/flow/top/eco_final.tcl \
		RUN_LOG_NAME_STEM=6_0_eco_final ECO_BASE=$(TOP_ECO) || \
	for attempt in 1 2 3; do \
		test -f $(TOP_FINAL)/6_0_eco_unrouted.odb || exit 1; \
		$(TOP_FLOW) FLOW_VARIANT=final run RUN_SCRIPT=$(CURDIR)/flow/top/eco_route.tcl \
			RUN_LOG_NAME_STEM=6_0_eco_final_route$$attempt ECO_BASE=$(TOP_ECO) && break; \
		test $$attempt -lt 3 || exit 1; \
	done
	test -f $(TOP_FINAL_DRC) && test ! -s $(TOP_FINAL_DRC)
	$(TOP_FLOW) FLOW_VARIANT=final run RUN_SCRIPT=$(CURDIR)/flow/common/sram_pads_eco.tcl \
		RUN_LOG_NAME_STEM=6_0_eco_final_pads
	$(TOP_FLOW) FLOW_VARIANT=final do-6_report do-gds
	touch $@
# end top-final

top-final: $(KEYS)/top-final.done

synth: segment-synth top-synth
place: segment-place top-place
route: segment-route top-route
gds: segment-eco top-final

# hand-off: GDS, LEF, Liberty, netlist, SPEF, SDC, pin and chain order of
# both levels from their final databases, with a manifest
HANDOFF_WORK = $(HANDOFF)-work
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift capture bist
HANDOFF_SEGMENT = $(HANDOFF)/cca_segment
HANDOFF_TOP = $(HANDOFF)/cca_top
HANDOFF_SEGMENT_FLOW = $(MAKE) -j 1 -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/segment/config.mk \
	WORK_HOME=$(HANDOFF_WORK)/segment NUM_CORES=$(NUM_CORES) 'DONT_USE_CELLS=$(DONT_USE_CELLS)'
HANDOFF_TOP_FLOW = $(MAKE) -j 1 -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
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

# Every stage whose inputs' content changed, then the sign-off of each level
# and the project's own checks. The partition's sign-off runs once its views
# are written, beside the top's flow, the project's checks and the hand-off.
# The top's runs after them, alone, since beside the checks' netlist
# simulations its compiles ran out of memory on a 47 GB machine. A failing
# check keeps no other from running; the top's levels check reads the
# partition's verdict.
signoff:
	$(MAKE) -k -j 3 signoff-segment signoff-checks handoff; \
	status=$$?; \
	$(MAKE) signoff-top-alone || status=1; \
	exit $$status

# the top's run of make signoff; it reaches the tools only through $(MAKE),
# so that make -n signoff runs nothing
signoff-top-alone: $(KEYS)/top-final.done bump-check
	$(SIGNOFF) run signoff/cca_top.toml

signoff-segment: $(KEYS)/views.done
	$(SIGNOFF) run signoff/cca_segment.toml

signoff-top: $(KEYS)/top-final.done bump-check | signoff-segment
	$(SIGNOFF) run signoff/cca_top.toml

# The top's sign-off configuration includes the bump file, which is generated
# from the top's floorplan and committed; an outline that moved makes it stale.
bump-check:
	mkdir -p build
	$(OPENROAD) -python -no_init -exit flow/top/bump_sources.py $(TOP_BASE)/2_floorplan.odb build/bump_sources.toml
	cmp build/bump_sources.toml flow/top/bump_sources.toml || \
		{ echo "bump-check: flow/top/bump_sources.toml does not match $(TOP_BASE)/2_floorplan.odb;" \
			"build/bump_sources.toml is the file for it"; exit 1; }

signoff-checks: $(KEYS)/top-final.done $(KEYS)/views.done
	SEGMENT_RESULTS=$(SEGMENT_RESULTS) TOP_RESULTS=$(TOP_RESULTS) bash scripts/project_checks.sh

# the project's own checks alone, on the databases that stand
checks:
	SEGMENT_RESULTS=$(SEGMENT_RESULTS) TOP_RESULTS=$(TOP_RESULTS) bash scripts/project_checks.sh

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
		$(HANDOFF) $(KEYS)
