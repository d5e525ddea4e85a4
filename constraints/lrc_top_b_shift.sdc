# Top level, revision B, scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# Shift clocks
create_clock -name clk -period 10000 [get_ports clk]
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

# Shift
# Scan enable and test enable are held at 1: every scan flop takes its scan input and every clock gate passes.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Core domain ports
# Chains 0 to 86 run on clk and chain 87 on ring_clk.
set core_in [get_ports {ld_valid ld_tag[*] ld_addr[*] ld_size[*] ld_signed[*] ld_mask[*]}]
lappend core_in {*}[get_ports {sreq_credit sret_valid sret_tag[*] sret_sectors[*] sret_data[*]}]
set core_out [get_ports {ld_ready wb_valid wb_tag[*] wb_data[*] wb_fault[*]}]
lappend core_out {*}[get_ports {sreq_valid sreq_addr[*] sreq_sectors[*] sreq_tag[*]}]
for {set chain 0} {$chain < 87} {incr chain} {
    lappend core_in {*}[get_ports "scan_in\[$chain\]"]
    lappend core_out {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 4000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0 $core_out

# Ring domain ports
set ring_in [get_ports {ring_in_valid ring_in_data[*] scan_in[87]}]
set_input_delay {*}$ring -max 4000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set ring_out [get_ports {ring_out_valid ring_out_data[*] scan_out[87]}]
set_output_delay {*}$ring -max 4000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# Asynchronous resets
# rst_n and ring_rst_n are asynchronous at the pins and enter lrc_sync in the domain that each one resets.
# We bound the path to the first stage to one core period and drop hold, which means nothing there.
set_max_delay 937 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Ring to core
# The settings bus and its toggle cross through an lrc_sync and a toggle-qualified capture, as in the
# functional mode. The two clocks stay asynchronous while shifting, so the same bound holds.
set_max_delay 937 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Core to ring
# The resend request is a level from a core register into an lrc_sync of the ring stop, bounded likewise.
set_max_delay 937 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
