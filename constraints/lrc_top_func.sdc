# Top level, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 937 [get_ports clk]

# Ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The line buffer macros come with a typical view only, so their own delays take a 10% derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Scan control
# Sign-off holds the scan enable and the clock gates' test enable at 0 in this mode. The flow sets
# ::scan_free to leave both open, so that its repair also sees the shift paths.
if {![info exists ::scan_free] || !$::scan_free} {
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

# Port budgets, from the mean clock arrival at the registers
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Revision B budgets
# The layout flow sets ::revision_b_budgets to build revision A against revision B's tighter
# budgets on the writeback and sector return ports, so that B's pin move starts with their
# slack. The sector return keeps 30 ps more, which the move and B's repair, limited to added
# cells, have used up. Sign-off times A at its own.
set writeback_budget 375
set return_budget 422
if {[info exists ::revision_b_budgets] && $::revision_b_budgets} {
    set writeback_budget 469
    set return_budget 545
}

# Load request and lane slices
set load_in [get_ports {ld_valid ld_tag[*] ld_addr[*] ld_size[*] ld_signed[*] ld_mask[*]}]
set_input_delay {*}$core -max 422 $load_in
set_input_delay {*}$core -min 0 $load_in
set_output_delay {*}$core -max 422 [get_ports ld_ready]
set_output_delay {*}$core -min 0 [get_ports ld_ready]

# Writeback
set writeback [get_ports {wb_valid wb_tag[*] wb_data[*] wb_fault[*]}]
set_output_delay {*}$core -max $writeback_budget $writeback
set_output_delay {*}$core -min 0 $writeback

# Sector request
set_input_delay {*}$core -max 422 [get_ports sreq_credit]
set_input_delay {*}$core -min 0 [get_ports sreq_credit]
set request [get_ports {sreq_valid sreq_addr[*] sreq_sectors[*] sreq_tag[*]}]
set_output_delay {*}$core -max 422 $request
set_output_delay {*}$core -min 0 $request

# Sector return
set return [get_ports {sret_valid sret_tag[*] sret_sectors[*] sret_data[*]}]
set_input_delay {*}$core -max $return_budget $return
set_input_delay {*}$core -min 0 $return

# Ring
set ring_in [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -max 4000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -max 4000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# Scan ports
# Chains 0 to 86 run on clk and chain 87 on ring_clk.
set core_scan_in [get_ports {scan_en scan_mode}]
set core_scan_out {}
for {set chain 0} {$chain < 87} {incr chain} {
    lappend core_scan_in {*}[get_ports "scan_in\[$chain\]"]
    lappend core_scan_out {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 422 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 422 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max 4000 [get_ports {scan_in[87]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[87]}]
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[87]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[87]}]

# Asynchronous resets
# rst_n and ring_rst_n are asynchronous at the pins and enter lrc_sync in the domain that each one resets.
# We bound the path to the first stage to one core period and drop hold, which means nothing there.
set_max_delay 937 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Ring to core
# The ring stop holds the settings bus while its toggle passes an lrc_sync into the core, which takes the bus
# only on the synchronized toggle's edge, at least a core cycle after the first stage sampled it. One core
# period bounds toggle and bus alike, and hold across the two clocks means nothing.
set_max_delay 937 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Core to ring
# The resend request is a level from a core register into an lrc_sync of the ring stop, bounded likewise.
set_max_delay 937 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
