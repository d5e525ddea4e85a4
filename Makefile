# Load return and coalescing unit

SHELL := /bin/bash
.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:

BUILD := build
SYNTH_DIR := $(BUILD)/synth
EQ_DIR := $(BUILD)/eq
EARLY_DIR := $(BUILD)/early

# Sources
LIB_RTL := $(sort $(wildcard rtl/lib/*.v))
PART_RTL := $(LIB_RTL) $(sort $(wildcard rtl/part/*.v)) rtl/lrc_part.v
TOP_OWN_RTL := $(sort $(wildcard rtl/top/*.v)) rtl/lrc_top.v
ALL_RTL := $(PART_RTL) $(TOP_OWN_RTL)
TOP_SYNTH_RTL := $(LIB_RTL) rtl/lrc_part.v $(TOP_OWN_RTL)
PART_MODELS := macros/fakeregfile_32x46.v
TOP_MODELS := macros/fakeregfile_32x46.v macros/fakeregfile_64x64.v

# Constraints
PART_SDC := constraints/lrc_part_func.sdc
PART_SHIFT_SDC := constraints/lrc_part_shift.sdc
TOP_SDC := constraints/lrc_top_func.sdc
TOP_SHIFT_SDC := constraints/lrc_top_shift.sdc

# Netlists
PART_NETLIST := $(SYNTH_DIR)/lrc_part.v
TOP_NETLIST := $(SYNTH_DIR)/lrc_top.v

include tools/tools.mk
-include flow/flow.mk

# Set by the flow where it has run; until then the checks fall back on the synthesized netlists.
PART_LAST_NETLIST ?= $(PART_NETLIST)
PART_PLACED_DEF ?=

SIGNOFF := signoff
SIGNOFF_JOBS := -j $(THREADS)
# The bench, its mutants and its coverage are judged on every landing.
BENCH_CHECKS := lock,design,bench,mutants,coverage
# Cores of a bench run, which CI sets for each level. Its verdicts are the same at any count: each
# simulation and proof runs on one core, with its limits on processor time.
BENCH_JOBS ?= $(THREADS)

# Content stamps
# A stage depends on a stamp that holds the checksums of its inputs and settings. The stamp is rewritten
# only when these change, so a stage is redone on a change of content, never on a file's date alone.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(1); echo '$(2)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

.PHONY: FORCE lint synth model flow flow-ci flow-missing eq early early-part early-top bench bench-part bench-top ci signoff release clean

# Lint
lint: $(SYNTH_DIR)/lint_part.log $(SYNTH_DIR)/lint_top.log

$(SYNTH_DIR)/lint_part.sum: FORCE
	$(call stamp,$(PART_RTL) $(PART_MODELS) $(LINT_CELLS) $(SYNTH_PART_TOOLING),$(TOOL_VERSIONS))

$(SYNTH_DIR)/lint_top.sum: FORCE
	$(call stamp,$(ALL_RTL) $(TOP_MODELS) $(LINT_CELLS) $(SYNTH_TOP_TOOLING),$(TOOL_VERSIONS))

# Synthesis
synth: $(PART_NETLIST) $(TOP_NETLIST)

$(SYNTH_DIR)/lrc_part.sum: FORCE
	$(call stamp,$(PART_RTL) $(PART_SDC) $(SYNTH_PART_TOOLING),$(TOOL_VERSIONS) $(THREADS))

$(SYNTH_DIR)/lrc_top.sum: FORCE
	$(call stamp,$(TOP_SYNTH_RTL) $(TOP_SDC) $(SYNTH_TOP_TOOLING),$(TOOL_VERSIONS) $(THREADS))

# Protocol models
model:
	model/murphi/run_models.sh

# Physical flow
# flow/flow.mk names the targets of the whole flow and of the part that CI runs.
flow: $(if $(FLOW_TARGETS),$(FLOW_TARGETS),flow-missing)

flow-ci: $(if $(FLOW_CI_TARGETS),$(FLOW_CI_TARGETS),flow-missing)

flow-missing:
	@echo "flow/flow.mk is missing or names no flow targets"; exit 1

# Equivalence of the partition's last flow netlist with the RTL
eq: $(EQ_DIR)/lrc_part/passed

$(EQ_DIR)/lrc_part.sum: FORCE $(PART_LAST_NETLIST) $(PART_NETLIST)
	$(call stamp,$(PART_RTL) $(PART_LAST_NETLIST) $(PART_NETLIST) $(EQ_TOOLING),$(TOOL_VERSIONS))

# Early sign-off of constraints, on the placed partition where the flow has placed it
early: early-part early-top

early-part: $(if $(PART_PLACED_DEF),$(PART_PLACED_DEF),$(PART_NETLIST))
	$(SIGNOFF) run signoff/lrc_part.toml $(SIGNOFF_JOBS) --early $< --out $(EARLY_DIR)/lrc_part

early-top: $(TOP_NETLIST)
	$(SIGNOFF) run signoff/lrc_top.toml $(SIGNOFF_JOBS) --early $< --out $(EARLY_DIR)/lrc_top

# Testbench on the RTL, at both levels
bench: bench-part bench-top

bench-part:
	$(SIGNOFF) run signoff/lrc_part.toml -j $(BENCH_JOBS) --only $(BENCH_CHECKS) --out $(BUILD)/signoff/lrc_part.bench

bench-top:
	$(SIGNOFF) run signoff/lrc_top.toml -j $(BENCH_JOBS) --only $(BENCH_CHECKS) --out $(BUILD)/signoff/lrc_top.bench

# Flat timing of the top with its partitions, one session a mode and corner, and the targets that
# sign-off does not measure
FLAT_DIR := $(BUILD)/flat
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_ENV := PLATFORM_DIR=$(FLOW_PLATFORM) PART_NETLIST=$(PART_PNR)/final.v PART_SPEF=$(PART_PNR)/final.spef
FLAT_TOP := DESIGN_NAME=lrc_top TOP_NETLIST=$(TOP_PNR)/final.v TOP_SPEF=$(TOP_PNR)/final.spef
FLAT_TOP_ODB ?= $(TOP_PNR)/6_place.odb
FLAT_TOP_TREE ?= 0
FLAT_PLACED_TOP = DESIGN_NAME=lrc_top NO_TOP_SPEF=1 TOP_ODB=$(FLAT_TOP_ODB) TOP_CLOCK_TREE=$(FLAT_TOP_TREE) \
    PART_VIEW=$(PART_PNR)/lrc_part_%CORNER%.lib
FLAT_PART := DESIGN_NAME=lrc_part

# Every mode and corner in turn, each report's verdict shown; $(1) the level's settings, $(2) its SDC
# name, $(3) the report folder
define flat_timing
mkdir -p $(3)
status=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
  $(FLAT_ENV) $(1) MODE=$$mode CORNER=$$corner SDC_FILE=constraints/$(2)_$$mode.sdc \
    REPORT_FILE=$(3)/$${mode}_$$corner.rpt $(PNR) $(PNR_FLAGS) scripts/flat_timing.tcl \
    > $(3)/$${mode}_$$corner.log 2>&1 || status=1; \
  tail -n 1 $(3)/$${mode}_$$corner.rpt || status=1; \
done; done; exit $$status
endef

FLAT_PART_INPUTS := $(PART_PNR)/final.v $(PART_PNR)/final.spef
flat-timing: $(FLAT_PART_INPUTS) $(TOP_PNR)/final.v $(TOP_PNR)/final.spef
	$(call flat_timing,$(FLAT_TOP),lrc_top,$(FLAT_DIR))

# Before the top is routed: one of its checkpoints with estimated wires, never a pass. Clocks are
# ideal at the top unless FLAT_TOP_TREE=1 names a checkpoint from the clock tree on (7_cts, 8_grt).
flat-timing-placed: $(FLAT_PART_INPUTS) $(PART_VIEWS) $(FLAT_TOP_ODB)
	$(call flat_timing,$(FLAT_PLACED_TOP),lrc_top,$(FLAT_DIR)/placed)

# Revision B over both levels, with its own constraints
FLAT_TOP_B := DESIGN_NAME=lrc_top TOP_NETLIST=$(REVB_PNR)/final.v TOP_SPEF=$(REVB_PNR)/final.spef
flat-timing-b: $(FLAT_PART_INPUTS) $(REVB_PNR)/final.v $(REVB_PNR)/final.spef
	$(call flat_timing,$(FLAT_TOP_B),lrc_top_b,$(FLAT_DIR)/lrc_top_b)

# The partition alone, with its own constraints
flat-timing-part: $(FLAT_PART_INPUTS)
	$(call flat_timing,$(FLAT_PART),lrc_part,$(FLAT_DIR)/lrc_part)

# Each fault case must make flat timing fail.
flat-timing-faults: $(FLAT_PART_INPUTS) $(PART_VIEWS) $(TOP_PNR)/6_place.odb scripts/flat_timing.tcl
	$(FLAT_ENV) SDC_FILE=$(PART_SDC) $(PYTHON) tests/faults/run_flat_faults.py --work $(FLAT_DIR)/faults \
	    --top-odb $(TOP_PNR)/6_place.odb --top-sdc $(TOP_SDC) \
	    --part-view $(PART_PNR)/lrc_part_%CORNER%.lib -- $(PNR) $(PNR_FLAGS)

# Targets from the final layouts; TARGETS_TOP_DEF=$(TOP_PNR)/6_place.def serves before the top is routed.
TARGETS_TOP_DEF ?= $(TOP_PNR)/final.def
PART_POWER := $(BUILD)/signoff/lrc_part/power/instances.tsv
TOP_POWER := $(BUILD)/signoff/lrc_top/power/instances.tsv
targets_check = $(PYTHON) scripts/targets.py --part-def $(1) --top-def $(2) --part-power $(3) --top-power $(4) \
    $(addprefix --lef ,$(CHECK_LEFS) $(PART_PNR)/lrc_part.lef) \
    --floorplan-check $(call check_floorplan,top,$(2),$(PART_PNR)/lrc_part.lef,$(TOP_MAX_LAYER))

targets: $(PART_PNR)/final.def $(TARGETS_TOP_DEF) $(PART_PNR)/lrc_part.lef
	mkdir -p $(FLAT_DIR)
	$(call targets_check,$(PART_PNR)/final.def,$(TARGETS_TOP_DEF),$(PART_POWER),$(TOP_POWER)) > $(FLAT_DIR)/targets.txt \
	    || { cat $(FLAT_DIR)/targets.txt; exit 1; }
	cat $(FLAT_DIR)/targets.txt

# Each fault case must make the target checks fail.
targets-faults: $(PART_PNR)/final.def $(TOP_PNR)/6_place.def $(PART_PNR)/lrc_part.lef
	$(PYTHON) tests/faults/run_target_faults.py --part-def $(PART_PNR)/final.def --top-def $(TOP_PNR)/6_place.def \
	    --part-power $(PART_POWER) --top-power $(TOP_POWER) --work $(FLAT_DIR)/target_faults \
	    -- $(call targets_check,{part_def},{top_def},{part_power},{top_power})

.PHONY: flat-timing flat-timing-b flat-timing-placed flat-timing-part flat-timing-faults targets targets-faults

# Scan shift and four-state reset simulations of the routed netlists, recipes in tools/tools.mk
.PHONY: scan-shift reset-x sim-faults scan-shift-b reset-x-b
scan-shift: scan-shift-part scan-shift-top
reset-x: reset-x-part reset-x-top
sim-faults: scan-shift-faults reset-x-faults

# What CI runs on every landing
ci: lint bench flow-ci eq early

# Full sign-off, partition before top, outside CI
# Every check runs, and the target fails at the end if any of them failed.
OWN_CHECKS := flat-timing targets scan-shift reset-x flat-timing-faults targets-faults sim-faults \
    power-sources-check flat-timing-b scan-shift-b reset-x-b eq-revision-b

# Both revisions of the top read the partition's run, so they start once it has ended, and run
# side by side. Each run records its figures in runs/signoff.csv, to be committed.
signoff: $(if $(FLOW_SIGNOFF_TARGETS),$(FLOW_SIGNOFF_TARGETS),flow-missing)
	status=0; \
	$(SIGNOFF) run signoff/lrc_part.toml $(SIGNOFF_JOBS) --record || status=1; \
	$(SIGNOFF) run signoff/lrc_top.toml $(SIGNOFF_JOBS) --record > $(BUILD)/signoff_lrc_top.log 2>&1 & top=$$!; \
	$(SIGNOFF) run signoff/lrc_top_b.toml $(SIGNOFF_JOBS) --record > $(BUILD)/signoff_lrc_top_b.log 2>&1 & top_b=$$!; \
	wait $$top || status=1; cat $(BUILD)/signoff_lrc_top.log; \
	wait $$top_b || status=1; cat $(BUILD)/signoff_lrc_top_b.log; \
	$(MAKE) -k $(OWN_CHECKS) || status=1; \
	exit $$status

# Release runs of every level and of revision B, after make signoff has recorded the figures that
# they are compared with. Each run writes to a folder of its own, so that the recorded runs'
# reports stay; the tops read the partition's recorded run.
release:
	mkdir -p $(BUILD)/release; status=0; \
	$(SIGNOFF) run signoff/lrc_part.toml $(SIGNOFF_JOBS) --release --out $(BUILD)/release/lrc_part \
	    > $(BUILD)/release_lrc_part.log 2>&1 & part=$$!; \
	$(SIGNOFF) run signoff/lrc_top.toml $(SIGNOFF_JOBS) --release --out $(BUILD)/release/lrc_top \
	    > $(BUILD)/release_lrc_top.log 2>&1 & top=$$!; \
	$(SIGNOFF) run signoff/lrc_top_b.toml $(SIGNOFF_JOBS) --release --out $(BUILD)/release/lrc_top_b \
	    > $(BUILD)/release_lrc_top_b.log 2>&1 & top_b=$$!; \
	wait $$part || status=1; tail -n 3 $(BUILD)/release_lrc_part.log; \
	wait $$top || status=1; tail -n 3 $(BUILD)/release_lrc_top.log; \
	wait $$top_b || status=1; tail -n 3 $(BUILD)/release_lrc_top_b.log; \
	exit $$status

clean:
	rm -rf $(SYNTH_DIR) $(EQ_DIR) $(EARLY_DIR) $(FLAT_DIR) $(SCAN_DIR)
