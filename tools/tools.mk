# Team tools, their common options and the recipes that call them

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQCHECK := eqcheck
THREADS := 4

PNR_FLAGS := -threads $(THREADS) -no_init -no_splash -exit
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

