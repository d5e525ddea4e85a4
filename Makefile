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
# The bench passes, so its mutants are judged on every landing too; coverage joins at RTL freeze.
BENCH_CHECKS := lock,design,bench,mutants

# Content stamps
# A stage depends on a stamp that holds the checksums of its inputs and settings. The stamp is rewritten
# only when these change, so a stage is redone on a change of content, never on a file's date alone.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(1); echo '$(2)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

.PHONY: FORCE lint synth model flow flow-ci flow-missing eq early early-part early-top bench bench-part bench-top ci signoff clean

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
	$(SIGNOFF) run signoff/lrc_part.toml $(SIGNOFF_JOBS) --only $(BENCH_CHECKS) --out $(BUILD)/signoff/lrc_part.bench

bench-top:
	$(SIGNOFF) run signoff/lrc_top.toml $(SIGNOFF_JOBS) --only $(BENCH_CHECKS) --out $(BUILD)/signoff/lrc_top.bench

# What CI runs on every landing
ci: lint bench flow-ci eq early

# Full sign-off, partition before top, outside CI
signoff: $(if $(FLOW_SIGNOFF_TARGETS),$(FLOW_SIGNOFF_TARGETS),flow-missing)
	$(SIGNOFF) run signoff/lrc_part.toml $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/lrc_top.toml $(SIGNOFF_JOBS)

clean:
	rm -rf $(SYNTH_DIR) $(EQ_DIR) $(EARLY_DIR)
