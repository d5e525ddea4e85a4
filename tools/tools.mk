# Team tools, their common options and the recipes that call them

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQCHECK := eqcheck
THREADS := 4

PNR_FLAGS := -threads $(THREADS) -no_init -no_splash -exit
PNR_HOOK := tools/pnr_hook.tcl
export LAYOUT_HOOK := $(PNR_HOOK)
SIM_FLAGS := --threads $(THREADS) --build-threads $(THREADS)
EQCHECK_WALL_S := 1800

empty :=
space := $(empty) $(empty)
comma := ,

# Slow corner libraries, LVT before SLVT and macros last
ASAP7 := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB := $(ASAP7)/lib/NLDM
SLOW_LIBS := $(foreach vt,LVT SLVT,$(foreach family,AO INVBUF OA SIMPLE,$(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(family)_$(vt)_SS_nldm_2*.lib.gz)) \
               $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
PART_MACRO_LIBS := $(ASAP7_LIB)/fakeregfile_32x46.lib
TOP_MACRO_LIBS := $(ASAP7_LIB)/fakeregfile_64x64.lib

# Inputs of each stage that belong to the tools, for the content stamps
SYNTH_PART_TOOLING := tools/tools.mk tools/synth_part.tcl
SYNTH_TOP_TOOLING := tools/tools.mk tools/synth_top.tcl
EQ_TOOLING := tools/tools.mk tools/drop_output.py
TOOL_VERSIONS = $(shell $(SYNTH) --version; $(EQCHECK) --version)

# Lint
# The clock gate cell and the macros are declared by their simulation models, which lint trusts.
LINT_CELLS := tb/cells/ICGx1_ASAP7_75t_L.v
lint_run = $(SYNTH) lint --top $(1) --rules chip --portable $(addprefix --ours ,$(LINT_CELLS) $(2)) $(3)

$(SYNTH_DIR)/lint_part.log: $(SYNTH_DIR)/lint_part.sum
	$(call lint_run,lrc_part,$(PART_MODELS),$(PART_RTL)) > $@.tmp 2>&1 || { cat $@.tmp; exit 1; }
	mv $@.tmp $@

$(SYNTH_DIR)/lint_top.log: $(SYNTH_DIR)/lint_top.sum
	$(call lint_run,lrc_top,$(TOP_MODELS),$(ALL_RTL)) > $@.tmp 2>&1 || { cat $@.tmp; exit 1; }
	mv $@.tmp $@

# Synthesis
$(SYNTH_DIR)/lrc_part.v: $(SYNTH_DIR)/lrc_part.sum
	$(SYNTH) tools/synth_part.tcl $(THREADS) $(SYNTH_DIR) $(PART_SDC) $(PART_RTL) > $(SYNTH_DIR)/lrc_part.log 2>&1 \
	    || { tail -n 30 $(SYNTH_DIR)/lrc_part.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/lrc_part.log

$(SYNTH_DIR)/lrc_top.v: $(SYNTH_DIR)/lrc_top.sum
	$(SYNTH) tools/synth_top.tcl $(THREADS) $(SYNTH_DIR) $(TOP_SDC) $(TOP_SYNTH_RTL) \
	    > $(SYNTH_DIR)/lrc_top.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/lrc_top.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/lrc_top.log

# Equivalence of the partition's last flow netlist with its RTL
# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder
# with its inputs one level down. Scan is held off, and the scan outputs, which the RTL ties to 0, are
# taken off both sides.
EQ_PART := $(EQ_DIR)/lrc_part

$(EQ_PART)/passed: $(EQ_DIR)/lrc_part.sum
	rm -rf $(EQ_PART)
	mkdir -p $(EQ_PART)/in
	$(SYNTH) ref --top lrc_part $(addprefix --lib ,$(SLOW_LIBS) $(PART_MACRO_LIBS)) --remove-port scan_out \
	    --findings $(EQ_PART)/in/findings.txt -o $(EQ_PART)/in/ref.v $(PART_RTL) > $(EQ_PART)/ref.log 2>&1 \
	    || { tail -n 30 $(EQ_PART)/ref.log; exit 1; }
	tools/drop_output.py $(PART_LAST_NETLIST) $(EQ_PART)/in/net.v scan_out
	cp -r $(SYNTH_DIR)/lrc_part.stages $(EQ_PART)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'lrc_part'"; \
	  echo "verilog_design2_top: 'lrc_part'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(strip $(SLOW_LIBS) $(PART_MACRO_LIBS))))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQCHECK_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(EQ_PART)/job.yaml
	cd $$(realpath $(EQ_PART)) && $(EQCHECK) --config job.yaml > run.log 2>&1 \
	    || { status=$$?; tail -n 30 run.log; echo "equivalence check ended with $$status"; exit 1; }
	tail -n 3 $(EQ_PART)/run.log
	touch $@

# Scan shift and four-state reset simulations of the routed netlists
# The simulator runs each netlist from X, with the kit's cell models and without their timing. The
# checks write their reports to $(SCAN_DIR)/LEVEL/NAME.txt and fail on any miss.
SCAN_DIR := $(BUILD)/scan
KIT_CELL_MODELS := $(ASAP7)/verilog/stdcell
SIM_GATES := $(SIM) sim $(SIM_FLAGS) -nospecify -f {files} --top {top} --seed 1

gate_check = mkdir -p $(SCAN_DIR)/$(1) && $(PYTHON) $(2) --kit-models $(KIT_CELL_MODELS) \
    --work $(SCAN_DIR)/$(1) --simulator '$(SIM_GATES)' $(3) > $(SCAN_DIR)/$(1).txt \
    || { cat $(SCAN_DIR)/$(1).txt; exit 1; }; tail -n 1 $(SCAN_DIR)/$(1).txt

PART_GATE_ARGS = --top lrc_part --netlist $(PART_PNR)/final.v $(addprefix --model ,$(PART_MODELS))
TOP_GATE_ARGS = --top lrc_top --netlist $(TOP_PNR)/final.v --partition-netlist $(PART_PNR)/final.v \
    $(addprefix --model ,$(TOP_MODELS))
PART_CHAIN_ARGS = --chain-report $(PART_PNR)/scan_chains_cts.txt
TOP_CHAIN_ARGS = --chain-report $(TOP_PNR)/scan_chains_cts.txt --partition-chain-report $(PART_PNR)/scan_chains_cts.txt

.PHONY: scan-shift-part scan-shift-top reset-x-part reset-x-top scan-shift-faults reset-x-faults

scan-shift-part:
	$(call gate_check,lrc_part/shift,scripts/scan/shift.py,$(PART_GATE_ARGS) $(PART_CHAIN_ARGS))

scan-shift-top:
	$(call gate_check,lrc_top/shift,scripts/scan/shift.py,$(TOP_GATE_ARGS) $(TOP_CHAIN_ARGS))

reset-x-part:
	$(call gate_check,lrc_part/reset,scripts/reset_x.py,$(PART_GATE_ARGS))

reset-x-top:
	$(call gate_check,lrc_top/reset,scripts/reset_x.py,$(TOP_GATE_ARGS))

# Each fault case, a broken copy of the partition's netlist, must make its check fail.
sim_faults = mkdir -p $(SCAN_DIR)/lrc_part && $(PYTHON) tests/faults/run_sim_faults.py --check $(1) \
    --netlist $(PART_PNR)/final.v $(PART_CHAIN_ARGS) $(addprefix --model ,$(PART_MODELS)) \
    --kit-models $(KIT_CELL_MODELS) --work $(SCAN_DIR)/lrc_part/$(1)_faults \
    -- $(PYTHON) $(2) --top lrc_part --netlist {netlist} $(addprefix --model ,$(PART_MODELS)) $(3) \
    --kit-models $(KIT_CELL_MODELS) --work {work} --simulator '$(SIM_GATES)' \
    > $(SCAN_DIR)/lrc_part/$(1)_faults.txt || { cat $(SCAN_DIR)/lrc_part/$(1)_faults.txt; exit 1; }; \
    tail -n 1 $(SCAN_DIR)/lrc_part/$(1)_faults.txt

scan-shift-faults:
	$(call sim_faults,shift,scripts/scan/shift.py,$(PART_CHAIN_ARGS))

reset-x-faults:
	$(call sim_faults,reset,scripts/reset_x.py)

# Equivalence of revision B's routed top with revision A's
# Both sides are routed netlists of the same RTL, so they are compared register by register with the
# scan controls free, and a chain that the ECO broke or reordered fails as well. The partitions and
# the line buffer macros are boxes, compared at their pins. The stamp rule is in flow/revision_b.mk.
EQ_REVB := $(EQ_DIR)/lrc_top_b

$(EQ_REVB)/passed: $(EQ_DIR)/lrc_top_b.sum
	rm -rf $(EQ_REVB)
	mkdir -p $(EQ_REVB)/in
	cp $(TOP_PNR)/final.v $(EQ_REVB)/in/revision_a.v
	cp $(REVB_PNR)/final.v $(EQ_REVB)/in/revision_b.v
	cp $(PART_PNR)/lrc_part_slow.lib $(EQ_REVB)/in/lrc_part.lib
	{ echo "input_paths: ['in/revision_a.v', 'in/revision_b.v']"; \
	  echo "verilog_design1_top: 'lrc_top'"; \
	  echo "verilog_design2_top: 'lrc_top'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(strip $(SLOW_LIBS) $(TOP_MACRO_LIBS) in/lrc_part.lib)))]"; \
	  echo "registers: paired"; \
	  echo "mode: strict"; \
	  echo "clock: ['clk', 'ring_clk']"; \
	  echo "control_rule: off"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQCHECK_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(EQ_REVB)/job.yaml
	cd $$(realpath $(EQ_REVB)) && $(EQCHECK) --config job.yaml > run.log 2>&1 \
	    || { status=$$?; tail -n 30 run.log; echo "equivalence check ended with $$status"; exit 1; }
	tail -n 3 $(EQ_REVB)/run.log
	touch $@

# Scan shift and four-state reset of revision B's routed top. Its chains are revision A's.
TOP_B_GATE_ARGS = --top lrc_top --netlist $(REVB_PNR)/final.v --partition-netlist $(PART_PNR)/final.v \
    $(addprefix --model ,$(TOP_MODELS))

scan-shift-b:
	$(call gate_check,lrc_top_b/shift,scripts/scan/shift.py,$(TOP_B_GATE_ARGS) $(TOP_CHAIN_ARGS))

reset-x-b:
	$(call gate_check,lrc_top_b/reset,scripts/reset_x.py,$(TOP_B_GATE_ARGS))
