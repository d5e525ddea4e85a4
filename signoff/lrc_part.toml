# Load return and coalescing unit, partition
# The feed points of the IR drop run are generated from the routed grid (make power-sources).
include = ["signoff/lrc_part.limits.toml", "signoff/lrc_part.sources.toml"]
design = "designs/lrc_part.json"

[vars]
layout = "build/pnr/lrc_part"

[files]
synth = "build/synth/lrc_part.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lrc_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lrc_part_shift.sdc"]

# Metadata and assembly macros: the kit's abstract and its one typical Liberty, with our own model
[[macro]]
name = "fakeregfile_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib" }
model = ["macros/fakeregfile_32x46.v"]

# The top's line buffer macro, for the bench that simulates the partition inside the top
[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement; the RTL ties scan_out to 0"

# Port budgets, derived from the top's in the partition's functional SDC
[[timing.port]]
name = ["ld_*"]
modes = ["func"]
input_ns = [0.0, 0.472]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["wb_*"]
modes = ["func"]
output_ns = [0.0, 0.519]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["acc_valid", "lead_*"]
modes = ["func"]
input_ns = [0.0, 0.234]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["cand_*", "qcand_*", "match_sectors"]
modes = ["func"]
output_ns = [0.0, 0.703]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["meta_*", "task_*", "win_data", "rd_*", "cg_enable", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.469]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.656]
output_ns = [0.0, 0.656]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Hand-off views, committed in views/ and held equal to the ones that make handoff builds
[[rebuilt]]
committed = "views/lrc_part.lef"
built = "build/handoff/lrc_part/lrc_part.lef"

[[rebuilt]]
committed = "views/lrc_part_slow.lib"
built = "build/handoff/lrc_part/lrc_part_slow.lib"

[[rebuilt]]
committed = "views/lrc_part_typical.lib"
built = "build/handoff/lrc_part/lrc_part_typical.lib"

[[rebuilt]]
committed = "views/lrc_part_fast.lib"
built = "build/handoff/lrc_part/lrc_part_fast.lib"
