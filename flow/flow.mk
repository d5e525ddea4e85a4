# Physical flow, partition first to GDS and its views, then the top with those views

PNR_DIR := $(BUILD)/pnr
PART_PNR := $(PNR_DIR)/lrc_part
TOP_PNR := $(PNR_DIR)/lrc_top
FLOW_PLATFORM := $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
PYTHON ?= python3

# Settings by level
PART_MAX_LAYER := M5
TOP_MAX_LAYER := M7
MIN_LAYER := M2
PLACE_DENSITY := 0.6

# Settings after placement, in ps: slow corner for setup, fast for hold, and the clock tree's
# targets, which every stage from the tree on checks. Detailed routing starts only from global
# routes that fit the tracks, within 5% of the period of setup and 5 ps of hold.
ROUTE_SETTINGS := CORNERS="slow fast" SETUP_MARGIN=0 HOLD_MARGIN=10 MAX_SKEW=100 MAX_INSERTION=595 \
    ROUTE_SETUP_LIMIT=47 ROUTE_HOLD_LIMIT=5

# Hold is repaired to 0 ps on the tree and on the global routes, whose clock estimate ran up to
# 53 ps late, and again on the extracted routes: to 5 ps in the partition, where sign-off read
# the worst hold path within 1 ps of the flow, and to 10 ps at the top, whose port paths once read
# 5.9 ps apart. The value just under 0 keeps the repair from also padding ends that meet hold
# narrowly.
ESTIMATED_HOLD := HOLD_MARGIN=-0.01
PART_ROUTED_HOLD := HOLD_MARGIN=5

# Share of each layer's tracks that global routing keeps back for detailed routing. In the top's
# band M6 carries the window bus and the return data and reaches no pin, so it keeps back 10%.
# At 25% the band overflowed east of the sector port fence, with M6 at 74% of its tracks and M2
# and M4 at about a third.
PART_ADJUSTMENTS := LAYER_ADJUSTMENTS="M2-M5 0.25"
TOP_ADJUSTMENTS := LAYER_ADJUSTMENTS="M2-M7 0.25 M6 0.10"

# Tie cells shared by up to 8 constant pins of one polarity within 10 um of wire
TIE_SHARING := TIE_FANOUT=8 TIE_SPAN=10

FLOW_COMMON := flow/setup.tcl

PART_ENV := FLOW_DIR=flow PLATFORM_DIR=$(FLOW_PLATFORM) NUM_CORES=$(THREADS) \
    DESIGN_NAME=lrc_part RESULTS_DIR=$(PART_PNR) REPORTS_DIR=$(PART_PNR)/reports \
    NETLIST=$(PART_NETLIST) SDC_FILE=$(PART_SDC) PLACE_DENSITY=$(PLACE_DENSITY) \
    MIN_ROUTING_LAYER=$(MIN_LAYER) MAX_ROUTING_LAYER=$(PART_MAX_LAYER)

# The top is built to revision B's budgets on the writeback and sector return ports, which its
# functional SDC applies when the flow asks for them.
TOP_ENV := FLOW_DIR=flow PLATFORM_DIR=$(FLOW_PLATFORM) NUM_CORES=$(THREADS) \
    DESIGN_NAME=lrc_top RESULTS_DIR=$(TOP_PNR) REPORTS_DIR=$(TOP_PNR)/reports \
    NETLIST=$(TOP_NETLIST) SDC_FILE=$(TOP_SDC) PLACE_DENSITY=$(PLACE_DENSITY) \
    MIN_ROUTING_LAYER=$(MIN_LAYER) MAX_ROUTING_LAYER=$(TOP_MAX_LAYER) \
    ADDITIONAL_LEFS=$(PART_PNR)/lrc_part.lef ADDITIONAL_LIBS=$(PART_PNR)/lrc_part_%CORNER%.lib \
    REVISION_B_BUDGETS=1

# One stage: $(1) level (PART or TOP), $(2) checkpoint name, $(3) script, $(4) inputs beside the
# script and the previous checkpoint, $(5) further outputs, $(6) settings beside the level's. A
# stage reruns when the checksums of its inputs, its level's SDC (which every stage reads) or its
# settings change.
define pnr_stage
$$($(1)_PNR)/$(2).sum: FORCE $(4) $$($(1)_SDC)
	$$(call stamp,$(FLOW_COMMON) $(3) $(4) $$($(1)_SDC),$$($(1)_ENV) $(6))

$$($(1)_PNR)/$(2).odb $$($(1)_PNR)/$(2).def $(5) &: $$($(1)_PNR)/$(2).sum
	mkdir -p $$($(1)_PNR)/reports
	$$($(1)_ENV) $(6) $$(PNR) $$(PNR_FLAGS) $(3) > $$($(1)_PNR)/$(2).log 2>&1 \
	    || { tail -n 30 $$($(1)_PNR)/$(2).log; exit 1; }
endef

# Partition
$(eval $(call pnr_stage,PART,1_floorplan,flow/lrc_part/floorplan.tcl,$(PART_NETLIST) $(PART_SDC)))
$(eval $(call pnr_stage,PART,2_scan_swap,flow/scan_swap.tcl,$(PART_PNR)/1_floorplan.odb))
$(eval $(call pnr_stage,PART,3_macros,flow/lrc_part/macros.tcl,$(PART_PNR)/2_scan_swap.odb))
$(eval $(call pnr_stage,PART,4_pdn,flow/lrc_part/pdn.tcl,$(PART_PNR)/3_macros.odb))
$(eval $(call pnr_stage,PART,5_scan_chains,flow/scan_chains.tcl,$(PART_PNR)/4_pdn.odb))
$(eval $(call pnr_stage,PART,6_place,flow/place.tcl,$(PART_PNR)/5_scan_chains.odb,$(PART_PNR)/6_place.v,\
    $(PART_ADJUSTMENTS) $(TIE_SHARING)))

# Clock tree, routing and the finished layout
ROUTE_COMMON := flow/report.tcl $(PART_SDC)
$(eval $(call pnr_stage,PART,7_cts,flow/cts.tcl,$(PART_PNR)/6_place.odb flow/scan_order.tcl $(ROUTE_COMMON),,\
    $(ROUTE_SETTINGS) $(ESTIMATED_HOLD)))
$(eval $(call pnr_stage,PART,8_grt,flow/grt.tcl,$(PART_PNR)/7_cts.odb $(ROUTE_COMMON),,\
    $(ROUTE_SETTINGS) $(PART_ADJUSTMENTS) SLEW_MARGIN=0 $(ESTIMATED_HOLD)))
$(eval $(call pnr_stage,PART,9_drt,flow/drt.tcl,$(PART_PNR)/8_grt.odb $(ROUTE_COMMON),,\
    $(ROUTE_SETTINGS) ROUTED_REPAIR=1 SLEW_MARGIN=0 ROUTED_SETUP_MARGIN=0 $(PART_ROUTED_HOLD)))
$(eval $(call pnr_stage,PART,final,flow/finish.tcl,$(PART_PNR)/9_drt.odb $(ROUTE_COMMON),\
    $(PART_PNR)/final.v $(PART_PNR)/final.spef $(PART_PNR)/reports/final.rpt,$(ROUTE_SETTINGS)))

# GDS of the finished layout with the cells' own, merged by KLayout. The register file macros
# have no layout in the kit, and stay as their abstracts' empty cells.
KLAYOUT ?= klayout
CELL_LEFS := $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
    $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $(FLOW_PLATFORM)/lef/fakeregfile_32x46.lef $(FLOW_PLATFORM)/lef/fakeregfile_64x64.lef
CELL_GDS := $(FLOW_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(FLOW_PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds
merge_gds = $(KLAYOUT) -zz -r flow/merge_gds.py -rd tech=$(FLOW_PLATFORM)/KLayout/asap7.lyt \
    -rd lefs="$(abspath $(CELL_LEFS) $(3))" -rd gds="$(CELL_GDS) $(4)" -rd layout_def=$(1) -rd top=$(2) \
    -rd empty='fakeregfile_.*' -rd out=$@

$(PART_PNR)/final.gds.sum: FORCE $(PART_PNR)/final.def
	$(call stamp,flow/merge_gds.py $(PART_PNR)/final.def $(CELL_GDS),$(KLAYOUT))

$(PART_PNR)/final.gds: $(PART_PNR)/final.gds.sum
	$(call merge_gds,$(PART_PNR)/final.def,lrc_part) > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }

# Views for the top: the abstract and a timing model for each corner, each corner in a session of
# its own and the sessions one after the other
VIEW_INPUTS := $(FLOW_COMMON) flow/abstract.tcl $(PART_SDC) $(PART_PNR)/final.odb $(PART_PNR)/final.spef
define part_view
$(PART_PNR)/view_$(1).sum: FORCE $(PART_PNR)/final.odb $(PART_PNR)/final.spef
	$$(call stamp,$(VIEW_INPUTS),$(PART_ENV) CORNERS=$(1) $(3))

$(PART_PNR)/lrc_part_$(1).lib $(2) &: $(PART_PNR)/view_$(1).sum | $(4)
	$(PART_ENV) CORNERS=$(1) $(3) $$(PNR) $$(PNR_FLAGS) flow/abstract.tcl > $(PART_PNR)/view_$(1).log 2>&1 \
	    || { tail -n 30 $(PART_PNR)/view_$(1).log; exit 1; }
endef
$(eval $(call part_view,slow,$(PART_PNR)/lrc_part.lef,ABSTRACT_LEF=$(PART_PNR)/lrc_part.lef))
$(eval $(call part_view,typical,,,$(PART_PNR)/lrc_part_slow.lib))
$(eval $(call part_view,fast,,,$(PART_PNR)/lrc_part_typical.lib))
PART_VIEWS := $(PART_PNR)/lrc_part.lef $(addprefix $(PART_PNR)/lrc_part_,slow.lib typical.lib fast.lib)

# Top. Every stage reads the partition's views, which the checkpoints do not carry, so each
# stage's stamp holds them.
$(eval $(call pnr_stage,TOP,1_floorplan,flow/lrc_top/floorplan.tcl,$(TOP_NETLIST) $(TOP_SDC) $(PART_PNR)/lrc_part.lef $(PART_PNR)/lrc_part_slow.lib $(PNR_HOOK)))
$(eval $(call pnr_stage,TOP,2_scan_swap,flow/scan_swap.tcl,$(TOP_PNR)/1_floorplan.odb $(PART_VIEWS)))
$(eval $(call pnr_stage,TOP,3_macros,flow/lrc_top/macros.tcl,$(TOP_PNR)/2_scan_swap.odb $(PART_VIEWS)))
$(eval $(call pnr_stage,TOP,4_pdn,flow/lrc_top/pdn.tcl,$(TOP_PNR)/3_macros.odb $(PART_VIEWS)))
$(eval $(call pnr_stage,TOP,5_scan_chains,flow/scan_chains.tcl,$(TOP_PNR)/4_pdn.odb $(PART_VIEWS),,SCAN_OUT_GATE=1))
# The top keeps none of the placer's own buffering. Kept, it left 3,299 setup buffers at
# placement, among them the entry line lookup's selects drawn up the channel between u_part0 and
# u_part1 to a buffer 110 um above the band and back; setup repair came to 7,080 cells at the end
# (47,943 placed). Left to the repairs after the tree, it came to 3,753 (45,487 placed). In the
# partition it made no difference (22,912 placed cells against 22,904), which keeps both rounds.
$(eval $(call pnr_stage,TOP,6_place,flow/place.tcl,$(TOP_PNR)/5_scan_chains.odb $(PART_VIEWS),$(TOP_PNR)/6_place.v,\
    $(TOP_ADJUSTMENTS) $(TIE_SHARING) PLACE_KEEP_REPAIR=0))

# The top's clock tree, routing and finished layout, with the partitions as blocks
TOP_ROUTE_COMMON := flow/report.tcl $(TOP_SDC) $(PART_VIEWS)
$(eval $(call pnr_stage,TOP,7_cts,flow/cts.tcl,$(TOP_PNR)/6_place.odb flow/scan_order.tcl $(TOP_ROUTE_COMMON) $(PART_PNR)/reports/final.rpt,,\
    $(ROUTE_SETTINGS) $(ESTIMATED_HOLD) PART_REPORT=$(PART_PNR)/reports/final.rpt))
# At the top, the pins of a rebuffered net with 40 loads came out of sign-off's extraction up
# to 9% over the 0.32 ns slew limit, and an input port's hold path 1.1 ps short at the slow
# corner, where the flow's own extraction read +4.8 ps. With 20 ps of hold kept on the global
# routes, the sector return ports' hold paths still lost 15 ps in detailed routing, so the top
# repairs hold and slew once more on its extracted routes, keeping 10 ps and 10%. The partition
# does so too since hold is no longer padded ahead on its global routes.
# Setup at the top came out of detailed routing up to 38 ps worse than on the global routes, so
# the top repairs setup there to a 30 ps margin, and again on its extracted routes to 25 ps.
# At 10 ps there, revision B's sector return came out 4 ps short after its pin move, which
# took up to 44 ps from those paths.
$(eval $(call pnr_stage,TOP,8_grt,flow/grt.tcl,$(TOP_PNR)/7_cts.odb $(TOP_ROUTE_COMMON),,\
    $(ROUTE_SETTINGS) $(TOP_ADJUSTMENTS) SLEW_MARGIN=10 SETUP_MARGIN=30 $(ESTIMATED_HOLD)))
$(eval $(call pnr_stage,TOP,9_drt,flow/drt.tcl,$(TOP_PNR)/8_grt.odb $(TOP_ROUTE_COMMON),,\
    $(ROUTE_SETTINGS) ROUTED_REPAIR=1 SLEW_MARGIN=10 ROUTED_SETUP_MARGIN=25))
$(eval $(call pnr_stage,TOP,final,flow/finish.tcl,$(TOP_PNR)/9_drt.odb $(TOP_ROUTE_COMMON),\
    $(TOP_PNR)/final.v $(TOP_PNR)/final.spef,$(ROUTE_SETTINGS)))

# Revision B's pin move tried on revision A's placed top
$(eval $(call pnr_stage,TOP,revision_b_trial,flow/lrc_top/revision_b_trial.tcl,$(TOP_PNR)/6_place.odb,,$(TOP_ADJUSTMENTS)))

$(TOP_PNR)/final.gds.sum: FORCE $(TOP_PNR)/final.def $(PART_PNR)/final.gds
	$(call stamp,flow/merge_gds.py $(TOP_PNR)/final.def $(PART_PNR)/final.gds $(PART_PNR)/lrc_part.lef $(CELL_GDS),$(KLAYOUT))

$(TOP_PNR)/final.gds: $(TOP_PNR)/final.gds.sum
	$(call merge_gds,$(TOP_PNR)/final.def,lrc_top,$(PART_PNR)/lrc_part.lef,$(PART_PNR)/final.gds) > $@.log 2>&1 \
	    || { tail -n 20 $@.log; exit 1; }

# Pictures, drawn by OpenROAD's viewer from the placed DEF: a full one in the build folder and a
# small one for the documents.
image = QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_PLATFORM) IMAGE_DEF=$(1) IMAGE_RESOLUTION=$(2) \
    IMAGE_FILE=$(3) $(4) $(OPENROAD) -exit flow/image.tcl > $(3).log 2>&1 || { tail -n 20 $(3).log; exit 1; }

$(PART_PNR)/6_place.png: $(PART_PNR)/6_place.def flow/image.tcl
	$(call image,$<,0.08,$@)

$(TOP_PNR)/6_place.png: $(TOP_PNR)/6_place.def flow/image.tcl $(PART_PNR)/lrc_part.lef
	$(call image,$<,0.25,$@,ADDITIONAL_LEFS=$(PART_PNR)/lrc_part.lef)

doc/img/lrc_part_placed.png: $(PART_PNR)/6_place.def flow/image.tcl
	$(call image,$<,0.25,$(PART_PNR)/doc_image.png)
	cp $(PART_PNR)/doc_image.png $@

doc/img/lrc_top_placed.png: $(TOP_PNR)/6_place.def flow/image.tcl $(PART_PNR)/lrc_part.lef
	$(call image,$<,0.6,$(TOP_PNR)/doc_image.png,ADDITIONAL_LEFS=$(PART_PNR)/lrc_part.lef)
	cp $(TOP_PNR)/doc_image.png $@

doc/img/lrc_part_routed.png: $(PART_PNR)/final.def flow/image.tcl
	$(call image,$<,0.25,$(PART_PNR)/doc_routed.png)
	cp $(PART_PNR)/doc_routed.png $@

doc/img/lrc_top_routed.png: $(TOP_PNR)/final.def flow/image.tcl $(PART_PNR)/lrc_part.lef
	$(call image,$<,0.6,$(TOP_PNR)/doc_routed.png,ADDITIONAL_LEFS=$(PART_PNR)/lrc_part.lef)
	cp $(TOP_PNR)/doc_routed.png $@

# Floorplan and scan check on the placed design and on this file's settings
CHECK_LEFS := $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
    $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $(FLOW_PLATFORM)/lef/fakeregfile_32x46.lef $(FLOW_PLATFORM)/lef/fakeregfile_64x64.lef
check_floorplan = $(PYTHON) scripts/check_floorplan.py --level $(1) --def $(2) \
    $(addprefix --lef ,$(CHECK_LEFS) $(3)) --max-layer $(4)

$(PART_PNR)/check_floorplan.txt: $(PART_PNR)/6_place.def scripts/check_floorplan.py flow/flow.mk
	$(call check_floorplan,part,$<,,$(PART_MAX_LAYER)) > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
	@tail -n 1 $@

$(TOP_PNR)/check_floorplan.txt: $(TOP_PNR)/6_place.def scripts/check_floorplan.py flow/flow.mk $(PART_PNR)/lrc_part.lef
	$(call check_floorplan,top,$<,$(PART_PNR)/lrc_part.lef,$(TOP_MAX_LAYER)) > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
	@tail -n 1 $@

# Each fault case must make the check fail.
$(PART_PNR)/check_faults.txt: $(PART_PNR)/6_place.def scripts/check_floorplan.py tests/faults/run_faults.py
	$(PYTHON) tests/faults/run_faults.py --def $< --work $(PART_PNR)/faults \
	    -- $(call check_floorplan,part,{def},,$(PART_MAX_LAYER)) > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
	@tail -n 1 $@

# Each fault case must make its placement guard fail.
$(PART_PNR)/check_guards.txt: $(PART_PNR)/6_place.odb $(PART_SDC) $(FLOW_COMMON) flow/place.tcl \
    tests/faults/run_guards.py $(wildcard tests/faults/*.tcl)
	$(PART_ENV) $(PART_ADJUSTMENTS) $(TIE_SHARING) $(PYTHON) tests/faults/run_guards.py --work $(PART_PNR)/guard_faults \
	    -- $(PNR) $(PNR_FLAGS) > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
	@tail -n 1 $@

.PHONY: flow-part flow-top flow-images part-cts part-grt part-drt part-final part-views top-place top-cts top-grt \
    top-drt revision-b-trial
part-cts: $(PART_PNR)/7_cts.odb
part-grt: $(PART_PNR)/8_grt.odb
part-drt: $(PART_PNR)/9_drt.odb
part-final: $(PART_PNR)/final.odb $(PART_PNR)/final.gds
part-views: $(PART_VIEWS)
top-place: $(TOP_PNR)/6_place.odb $(TOP_PNR)/check_floorplan.txt
top-cts: $(TOP_PNR)/7_cts.odb
top-grt: $(TOP_PNR)/8_grt.odb
top-drt: $(TOP_PNR)/9_drt.odb
revision-b-trial: $(TOP_PNR)/revision_b_trial.odb
flow-part: $(PART_VIEWS) $(PART_PNR)/final.gds $(PART_PNR)/check_floorplan.txt $(PART_PNR)/6_place.png
flow-top: $(TOP_PNR)/final.gds $(TOP_PNR)/check_floorplan.txt $(TOP_PNR)/6_place.png
flow-images: doc/img/lrc_part_placed.png doc/img/lrc_top_placed.png doc/img/lrc_part_routed.png doc/img/lrc_top_routed.png

# What the Makefile asks of the flow
FLOW_TARGETS := flow-part flow-top
FLOW_CI_TARGETS := $(PART_PNR)/6_place.odb $(PART_PNR)/check_floorplan.txt $(PART_PNR)/check_faults.txt \
    $(PART_PNR)/check_guards.txt
FLOW_SIGNOFF_TARGETS := flow-part flow-top
PART_LAST_NETLIST := $(PART_PNR)/6_place.v
PART_PLACED_DEF := $(PART_PNR)/6_place.def
PART_LIB := $(PART_PNR)/lrc_part_slow.lib

# Supply feed points of each level's IR drop run, from its routed grid: the top at its bumps, the
# partition where the top's M6 straps cross its stripes. The files are committed; the check
# target fails when they differ from the layouts, or when a partition pin has no strap over it.
power_sources = $(PYTHON) scripts/power_sources.py --level $(1) --def $(2) --source-name "$(3)" \
    --out signoff/$(4).sources.toml $(5)
POWER_SOURCE_TOP_ARGS := --part-lef $(PART_PNR)/lrc_part.lef

.PHONY: power-sources power-sources-check
power-sources: $(PART_PNR)/final.def $(TOP_PNR)/final.def $(PART_PNR)/lrc_part.lef
	$(call power_sources,part,$(PART_PNR)/final.def,the partition's routed DEF,lrc_part)
	$(call power_sources,top,$(TOP_PNR)/final.def,the top's routed DEF,lrc_top,$(POWER_SOURCE_TOP_ARGS))

power-sources-check: $(PART_PNR)/final.def $(TOP_PNR)/final.def $(PART_PNR)/lrc_part.lef
	$(call power_sources,part,$(PART_PNR)/final.def,the partition's routed DEF,lrc_part,--check)
	$(call power_sources,top,$(TOP_PNR)/final.def,the top's routed DEF,lrc_top,$(POWER_SOURCE_TOP_ARGS) --check)

# Handoff
# Each level's routed layout, netlist, parasitics, constraints and views go to build/handoff/NAME
# for the level above, and the views also to views/, which is committed. Revision B is part of it
# unless HANDOFF_REVISION_B is set empty.

HANDOFF_DIR := $(BUILD)/handoff
VIEW_CORNERS := slow typical fast
TOP_B_PNR := $(PNR_DIR)/lrc_top_b
TOP_B_SDC := constraints/lrc_top_b_func.sdc
HANDOFF_REVISION_B ?= 1
HANDOFF_NAMES := lrc_part lrc_top $(if $(HANDOFF_REVISION_B),lrc_top_b)

# Views of the top
# Revision A's views are written with its own port budgets, not revision B's that the flow builds it to.
TOP_VIEW_ENV := $(filter-out REVISION_B_BUDGETS=%,$(TOP_ENV))
TOP_B_VIEW_ENV := $(filter-out RESULTS_DIR=% REPORTS_DIR=% SDC_FILE=%,$(TOP_VIEW_ENV)) \
    RESULTS_DIR=$(TOP_B_PNR) REPORTS_DIR=$(TOP_B_PNR)/reports SDC_FILE=$(TOP_B_SDC)

# One corner: $(1) layout folder, $(2) settings, $(3) SDC, $(4) corner, $(5) the corner before it,
# whose session must end first. The first corner also writes the abstract.
top_view_inputs = $(FLOW_COMMON) flow/abstract.tcl $(2) $(1)/final.odb $(1)/final.spef $(PART_VIEWS)
top_view_abstract = $(if $(2),,ABSTRACT_LEF=$(1)/lrc_top.lef)

define top_view
$(1)/view_$(4).sum: FORCE $(1)/final.odb $(1)/final.spef $(PART_VIEWS)
	$$(call stamp,$(call top_view_inputs,$(1),$(3)),$(2) CORNERS=$(4) $(call top_view_abstract,$(1),$(5)))

$(1)/lrc_top_$(4).lib $(if $(5),,$(1)/lrc_top.lef) &: $(1)/view_$(4).sum | $(if $(5),$(1)/lrc_top_$(5).lib)
	$(2) CORNERS=$(4) $(call top_view_abstract,$(1),$(5)) $$(PNR) $$(PNR_FLAGS) flow/abstract.tcl \
	    > $(1)/view_$(4).log 2>&1 || { tail -n 30 $(1)/view_$(4).log; exit 1; }
endef
$(eval $(call top_view,$(TOP_PNR),$(TOP_VIEW_ENV),$(TOP_SDC),slow,))
$(eval $(call top_view,$(TOP_PNR),$(TOP_VIEW_ENV),$(TOP_SDC),typical,slow))
$(eval $(call top_view,$(TOP_PNR),$(TOP_VIEW_ENV),$(TOP_SDC),fast,typical))
$(eval $(call top_view,$(TOP_B_PNR),$(TOP_B_VIEW_ENV),$(TOP_B_SDC),slow,))
$(eval $(call top_view,$(TOP_B_PNR),$(TOP_B_VIEW_ENV),$(TOP_B_SDC),typical,slow))
$(eval $(call top_view,$(TOP_B_PNR),$(TOP_B_VIEW_ENV),$(TOP_B_SDC),fast,typical))
TOP_VIEWS := $(TOP_PNR)/lrc_top.lef $(foreach corner,$(VIEW_CORNERS),$(TOP_PNR)/lrc_top_$(corner).lib)

# Files of one handoff. A revision's suffix is not part of the cell's name.
handoff_cell = $(patsubst %_b,%,$(1))
handoff_views = $(call handoff_cell,$(1)).lef $(foreach corner,$(VIEW_CORNERS),$(call handoff_cell,$(1))_$(corner).lib)
HANDOFF_LAYOUT := final.odb final.def final.gds final.v final.spef
handoff_files = $(HANDOFF_LAYOUT) $(1)_func.sdc $(1)_shift.sdc $(call handoff_views,$(1))
HANDOFF_CLOCKS_lrc_part := clk
HANDOFF_CLOCKS_lrc_top := clk ring_clk
HANDOFF_MAX_LAYER_lrc_part := $(PART_MAX_LAYER)
HANDOFF_MAX_LAYER_lrc_top := $(TOP_MAX_LAYER)

# The views lose their first line, which names the tool that wrote them, since views/ is committed
# and tool names stay in tools/.
define handoff
$(addprefix $(HANDOFF_DIR)/$(1)/,$(HANDOFF_LAYOUT)): $(HANDOFF_DIR)/$(1)/%: $(PNR_DIR)/$(1)/%
	@mkdir -p $$(@D)
	cp $$< $$@

$(addprefix $(HANDOFF_DIR)/$(1)/,$(call handoff_views,$(1))): $(HANDOFF_DIR)/$(1)/%: $(PNR_DIR)/$(1)/%
	@mkdir -p $$(@D)
	sed '1{/generated-by:/d}' $$< > $$@

$(addprefix $(HANDOFF_DIR)/$(1)/,$(1)_func.sdc $(1)_shift.sdc): $(HANDOFF_DIR)/$(1)/%: constraints/%
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/check_views.txt: $(addprefix $(HANDOFF_DIR)/$(1)/,final.def $(call handoff_views,$(1))) \
    scripts/check_views.py
	$$(PYTHON) scripts/check_views.py --cell $(call handoff_cell,$(1)) --def $(HANDOFF_DIR)/$(1)/final.def \
	    --lef $(HANDOFF_DIR)/$(1)/$(call handoff_cell,$(1)).lef \
	    $(foreach corner,$(VIEW_CORNERS),--lib $(HANDOFF_DIR)/$(1)/$(call handoff_cell,$(1))_$(corner).lib) \
	    $(foreach clock,$(HANDOFF_CLOCKS_$(call handoff_cell,$(1))),--clock $(clock)) \
	    --max-layer $(HANDOFF_MAX_LAYER_$(call handoff_cell,$(1))) > $$@.tmp || { cat $$@.tmp; exit 1; }
	mv $$@.tmp $$@
	@tail -n 1 $$@

$(HANDOFF_DIR)/$(1)/SHA256SUMS: $(addprefix $(HANDOFF_DIR)/$(1)/,$(call handoff_files,$(1)))
	cd $$(@D) && sha256sum $(call handoff_files,$(1)) > SHA256SUMS

handoff-$(1): $(HANDOFF_DIR)/$(1)/SHA256SUMS $(HANDOFF_DIR)/$(1)/check_views.txt
endef
$(foreach name,lrc_part lrc_top lrc_top_b,$(eval $(call handoff,$(name))))

# Committed views, named by the handoff: views/NAME.lef and views/NAME_CORNER.lib
define committed_views
views/$(1).lef: $(HANDOFF_DIR)/$(1)/$(call handoff_cell,$(1)).lef
	@mkdir -p views
	cp $$< $$@

$(foreach corner,$(VIEW_CORNERS),views/$(1)_$(corner).lib): views/$(1)_%.lib: \
    $(HANDOFF_DIR)/$(1)/$(call handoff_cell,$(1))_%.lib
	@mkdir -p views
	cp $$< $$@
endef
$(foreach name,lrc_part lrc_top lrc_top_b,$(eval $(call committed_views,$(name))))
COMMITTED_VIEWS := $(foreach name,$(HANDOFF_NAMES),views/$(name).lef \
    $(foreach corner,$(VIEW_CORNERS),views/$(name)_$(corner).lib))

.PHONY: top-views handoff views $(addprefix handoff-,lrc_part lrc_top lrc_top_b)
top-views: $(TOP_VIEWS)
handoff: $(addprefix handoff-,$(HANDOFF_NAMES))
views: $(COMMITTED_VIEWS)

# The whole flow writes the top's views too, and sign-off compares views/ with the handoff.
FLOW_TARGETS += top-views
FLOW_SIGNOFF_TARGETS += handoff

# Revision B, made by ECO on revision A's routed top
include flow/revision_b.mk
