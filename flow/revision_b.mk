# Revision B, an ECO on revision A's routed top: the sector pins move to the west third of the
# south edge, the signal nets are routed again around the clock tree's, and cells are added; A's
# hold padding on the sector return paths is sized down in place where hold allows.
# The partitions keep revision A's views and GDS.

REVB_PNR := $(PNR_DIR)/lrc_top_b
REVB_SDC := constraints/lrc_top_b_func.sdc
REVB_ENV := $(filter-out RESULTS_DIR=% REPORTS_DIR=% SDC_FILE=%,$(TOP_ENV)) \
    RESULTS_DIR=$(REVB_PNR) REPORTS_DIR=$(REVB_PNR)/reports SDC_FILE=$(REVB_SDC)

REVB_START := $(TOP_PNR)/final.odb $(TOP_PNR)/final.spef
REVB_COMMON := flow/report.tcl flow/lrc_top/revision_b_setup.tcl $(REVB_SDC) $(PART_VIEWS)
# The repair on B's extracted routes aims at 25 ps of setup. Aimed at 10 ps, it reached +11.0 ps
# by the flow's timing and -1.0 ps by sign-off's on sret_data[489]: sign-off took a reference
# register for the mean clock arrival 7.6 ps later, and its extraction 4.5 ps more wire delay.
REVB_SETTINGS := $(ROUTE_SETTINGS) $(TOP_ADJUSTMENTS) SLEW_MARGIN=10 \
    START_ODB=$(TOP_PNR)/final.odb START_SPEF=$(TOP_PNR)/final.spef ROUTED_SETUP_MARGIN=25

$(eval $(call pnr_stage,REVB,1_pins,flow/lrc_top/revision_b_pins.tcl,$(REVB_START) $(REVB_COMMON),\
    $(REVB_PNR)/start_cells.txt,$(REVB_SETTINGS)))
$(eval $(call pnr_stage,REVB,2_buffer,flow/lrc_top/revision_b_buffer.tcl,$(REVB_PNR)/1_pins.odb $(REVB_COMMON),,\
    $(REVB_SETTINGS)))
$(eval $(call pnr_stage,REVB,3_route,flow/lrc_top/revision_b_route.tcl,$(REVB_PNR)/2_buffer.odb $(REVB_COMMON),,\
    $(REVB_SETTINGS)))
$(eval $(call pnr_stage,REVB,final,flow/lrc_top/revision_b_finish.tcl,\
    $(REVB_PNR)/3_route.odb $(REVB_PNR)/start_cells.txt $(REVB_COMMON),\
    $(REVB_PNR)/final.v $(REVB_PNR)/final.spef $(REVB_PNR)/reports/revision_b.rpt,$(REVB_SETTINGS)))

$(REVB_PNR)/final.gds.sum: FORCE $(REVB_PNR)/final.def $(PART_PNR)/final.gds
	$(call stamp,flow/merge_gds.py $(REVB_PNR)/final.def $(PART_PNR)/final.gds $(PART_PNR)/lrc_part.lef $(CELL_GDS),$(KLAYOUT))

$(REVB_PNR)/final.gds: $(REVB_PNR)/final.gds.sum
	$(call merge_gds,$(REVB_PNR)/final.def,lrc_top,$(PART_PNR)/lrc_part.lef,$(PART_PNR)/final.gds) > $@.log 2>&1 \
	    || { tail -n 20 $@.log; exit 1; }

.PHONY: revision-b revision-b-pins revision-b-route
revision-b-pins: $(REVB_PNR)/1_pins.odb
revision-b-route: $(REVB_PNR)/3_route.odb
revision-b: $(REVB_PNR)/final.gds

# Equivalence with revision A's routed top, recipe in tools/tools.mk
$(EQ_DIR)/lrc_top_b.sum: FORCE $(TOP_PNR)/final.v $(REVB_PNR)/final.v $(PART_PNR)/lrc_part_slow.lib
	$(call stamp,$(TOP_PNR)/final.v $(REVB_PNR)/final.v $(PART_PNR)/lrc_part_slow.lib $(EQ_TOOLING),$(TOOL_VERSIONS))

.PHONY: eq-revision-b
eq-revision-b: $(EQ_DIR)/lrc_top_b/passed

# make signoff rebuilds revision B as well
FLOW_SIGNOFF_TARGETS += revision-b
