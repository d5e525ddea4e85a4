# Physical flow from floorplan to placement, partition first, then the top with the partition's views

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

FLOW_COMMON := flow/setup.tcl

PART_ENV := FLOW_DIR=flow PLATFORM_DIR=$(FLOW_PLATFORM) NUM_CORES=$(THREADS) \
    DESIGN_NAME=lrc_part RESULTS_DIR=$(PART_PNR) REPORTS_DIR=$(PART_PNR)/reports \
    NETLIST=$(PART_NETLIST) SDC_FILE=$(PART_SDC) PLACE_DENSITY=$(PLACE_DENSITY) \
    MIN_ROUTING_LAYER=$(MIN_LAYER) MAX_ROUTING_LAYER=$(PART_MAX_LAYER)

TOP_ENV := FLOW_DIR=flow PLATFORM_DIR=$(FLOW_PLATFORM) NUM_CORES=$(THREADS) \
    DESIGN_NAME=lrc_top RESULTS_DIR=$(TOP_PNR) REPORTS_DIR=$(TOP_PNR)/reports \
    NETLIST=$(TOP_NETLIST) SDC_FILE=$(TOP_SDC) PLACE_DENSITY=$(PLACE_DENSITY) \
    MIN_ROUTING_LAYER=$(MIN_LAYER) MAX_ROUTING_LAYER=$(TOP_MAX_LAYER) \
    ADDITIONAL_LEFS=$(PART_PNR)/lrc_part.lef ADDITIONAL_LIBS=$(PART_PNR)/lrc_part.lib

# One stage: $(1) level (PART or TOP), $(2) checkpoint name, $(3) script, $(4) inputs beside the
# script and the previous checkpoint, $(5) further outputs. A stage reruns when the checksums of
# its inputs or its settings change.
define pnr_stage
$$($(1)_PNR)/$(2).sum: FORCE $(4)
	$$(call stamp,$(FLOW_COMMON) $(3) $(4),$$($(1)_ENV))

$$($(1)_PNR)/$(2).odb $$($(1)_PNR)/$(2).def $(5) &: $$($(1)_PNR)/$(2).sum
	mkdir -p $$($(1)_PNR)/reports
	$$($(1)_ENV) $$(PNR) $$(PNR_FLAGS) $(3) > $$($(1)_PNR)/$(2).log 2>&1 \
	    || { tail -n 30 $$($(1)_PNR)/$(2).log; exit 1; }
endef

# Partition
$(eval $(call pnr_stage,PART,1_floorplan,flow/lrc_part/floorplan.tcl,$(PART_NETLIST) $(PART_SDC)))
$(eval $(call pnr_stage,PART,2_scan_swap,flow/scan_swap.tcl,$(PART_PNR)/1_floorplan.odb))
$(eval $(call pnr_stage,PART,3_macros,flow/lrc_part/macros.tcl,$(PART_PNR)/2_scan_swap.odb))
$(eval $(call pnr_stage,PART,4_pdn,flow/lrc_part/pdn.tcl,$(PART_PNR)/3_macros.odb))
$(eval $(call pnr_stage,PART,5_scan_chains,flow/scan_chains.tcl,$(PART_PNR)/4_pdn.odb))
$(eval $(call pnr_stage,PART,6_place,flow/place.tcl,$(PART_PNR)/5_scan_chains.odb,$(PART_PNR)/6_place.v))

# Abstract of the placed partition for the top: LEF and slow-corner Liberty
$(PART_PNR)/7_abstract.sum: FORCE $(PART_PNR)/6_place.odb
	$(call stamp,$(FLOW_COMMON) flow/abstract.tcl $(PART_PNR)/6_place.odb,$(PART_ENV))

$(PART_PNR)/lrc_part.lef $(PART_PNR)/lrc_part.lib &: $(PART_PNR)/7_abstract.sum
	$(PART_ENV) $(PNR) $(PNR_FLAGS) flow/abstract.tcl > $(PART_PNR)/7_abstract.log 2>&1 \
	    || { tail -n 30 $(PART_PNR)/7_abstract.log; exit 1; }

# Top
$(eval $(call pnr_stage,TOP,1_floorplan,flow/lrc_top/floorplan.tcl,$(TOP_NETLIST) $(TOP_SDC) $(PART_PNR)/lrc_part.lef $(PART_PNR)/lrc_part.lib))
$(eval $(call pnr_stage,TOP,2_scan_swap,flow/scan_swap.tcl,$(TOP_PNR)/1_floorplan.odb))
$(eval $(call pnr_stage,TOP,3_macros,flow/lrc_top/macros.tcl,$(TOP_PNR)/2_scan_swap.odb))
$(eval $(call pnr_stage,TOP,4_pdn,flow/lrc_top/pdn.tcl,$(TOP_PNR)/3_macros.odb))
$(eval $(call pnr_stage,TOP,5_scan_chains,flow/scan_chains.tcl,$(TOP_PNR)/4_pdn.odb))
$(eval $(call pnr_stage,TOP,6_place,flow/place.tcl,$(TOP_PNR)/5_scan_chains.odb,$(TOP_PNR)/6_place.v))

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

.PHONY: flow-part flow-top flow-images
flow-part: $(PART_PNR)/lrc_part.lib $(PART_PNR)/check_floorplan.txt $(PART_PNR)/6_place.png
flow-top: $(TOP_PNR)/6_place.odb $(TOP_PNR)/check_floorplan.txt $(TOP_PNR)/6_place.png
flow-images: doc/img/lrc_part_placed.png doc/img/lrc_top_placed.png

# What the Makefile asks of the flow
FLOW_TARGETS := flow-part flow-top
FLOW_CI_TARGETS := $(PART_PNR)/6_place.odb $(PART_PNR)/check_floorplan.txt $(PART_PNR)/check_faults.txt
FLOW_SIGNOFF_TARGETS := flow-part flow-top
PART_LAST_NETLIST := $(PART_PNR)/6_place.v
PART_PLACED_DEF := $(PART_PNR)/6_place.def
PART_LIB := $(PART_PNR)/lrc_part.lib
