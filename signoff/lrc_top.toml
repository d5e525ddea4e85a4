# Load return and coalescing unit, top level
# The feed points of the IR drop run are generated from the routed grid (make power-sources).
include = ["signoff/lrc_top.limits.toml", "signoff/lrc_top.sources.toml"]
design = "designs/lrc_top.json"
# The timing audit reads every register's clock arrival for the port budgets and ran past its
# hour under a loaded machine, so every time-out of this level is doubled.
patience = 6

[vars]
layout = "build/pnr/lrc_top"
part = "build/pnr/lrc_part"

[files]
synth = "build/synth/lrc_top.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lrc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lrc_top_shift.sdc"]

# The partition, hardened and signed off on its own, with the views of its routed layout
[[macro]]
name = "lrc_part"
lef = "$part/lrc_part.lef"
gds = "$part/final.gds"
lib = { slow = "$part/lrc_part_slow.lib", typical = "$part/lrc_part_typical.lib", fast = "$part/lrc_part_fast.lib" }

# Line buffer macros, and the partition's metadata and assembly macros: the kit's abstracts and its one
# typical Liberty, with our own models
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib" }
model = ["macros/fakeregfile_32x46.v"]

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_stop.set_toggle"]
reason = "the ring stop's settings toggle, taken into the core domain through lrc_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_stop.control", "u_ring_stop.cap"]
reason = "the settings bus is held by the ring stop and captured by the core only on an edge of the synchronized toggle"

[[crossing]]
scheme = "synchroniser"
from = ["u_settings.resend_req"]
reason = "the core's resend request, a level taken into the ring domain through lrc_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "both resets are asynchronous at the pins and enter an lrc_sync in the domain that each one resets"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement; the RTL ties the top's own scan_out bits to 0"

# The same bench built at the low end of the accepted range of in-flight lines and at the planned
# count; the design's own default is the high end, 48
[[extra_bench]]
top = "lrc_tb"
files = ["model/lrc_ref.sv", "tb/lrc_tb.sv"]
defines = { LRC_LINES = "24" }
plusargs = ["+test=stride", "+test=full", "+test=mixed +seed=24"]

[[extra_bench]]
top = "lrc_tb"
files = ["model/lrc_ref.sv", "tb/lrc_tb.sv"]
defines = { LRC_LINES = "32" }
plusargs = ["+test=full", "+test=mixed +seed=32"]

# Each partition draws what its own sign-off run measured on the workload, which the power check
# takes from that run, since the timing view carries no power.

# Hand-off views, committed in views/ and held equal to the ones that make handoff builds
[[rebuilt]]
committed = "views/lrc_top.lef"
built = "build/handoff/lrc_top/lrc_top.lef"

[[rebuilt]]
committed = "views/lrc_top_slow.lib"
built = "build/handoff/lrc_top/lrc_top_slow.lib"

[[rebuilt]]
committed = "views/lrc_top_typical.lib"
built = "build/handoff/lrc_top/lrc_top_typical.lib"

[[rebuilt]]
committed = "views/lrc_top_fast.lib"
built = "build/handoff/lrc_top/lrc_top_fast.lib"
