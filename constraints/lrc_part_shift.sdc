# Partition, scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The metadata and assembly macros come with a typical view only, so their own delays take a 10% derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_32x46]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Shift
# Scan enable and test enable are held at 1: every scan flop takes its scan input and every clock gate passes.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# Port budgets
# The top shifts with 4 ns outside the chip. Up to 500 ps more covers its wiring between a partition and
# the east edge, so every partition port gets 4500 ps.
set core [at_mean_arrival clk]
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay {*}$core -max 4500 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 4500 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
