# Partition, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 937 [get_ports clk]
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

# Scan control
# Sign-off holds the scan enable and the clock gates' test enable at 0 in this mode. The flow sets
# ::scan_free to leave both open, so that its repair also sees the shift paths.
if {![info exists ::scan_free] || !$::scan_free} {
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

# Port budgets
# Each delay is the time spent outside the partition, from the mean clock arrival at the registers.
# Lane and writeback slices use top pins right above the partition. They keep the top's own budgets
# plus 50 ps for the top's port buffer, its short wire and the clock offset between the levels. The
# partition is frozen for revision B, so the writeback takes B's top budget of 469 ps, not A's 375:
# 422 + 50 = 472 ps in, 469 + 50 = 519 ps out.
# Between a top register and a partition register, the level that launches gets a quarter of the period
# (234 ps for clock to output, buffers and the wire to the other level's pin) and the level that captures
# the rest. So the leader and accept inputs, which feed the compares and the queue push, are given 234 ps,
# and the candidate and matched-sector outputs, which feed the top's leader pick and line tracking,
# 937 - 234 = 703 ps. Inputs that the partition registers at its edge (window, tasks, metadata, reads,
# settings, reset) are broadcast along the whole row, so the top keeps half the period for them: 469 ps.
# Scan ports reach the top's east edge across the die: 422 ps plus a quarter period, 656 ps.
set core [at_mean_arrival clk]

# Lane slice
set slice [get_ports {ld_addr[*] ld_size[*] ld_signed[*] ld_mask[*]}]
set_input_delay {*}$core -max 472 $slice
set_input_delay {*}$core -min 0 $slice

# Writeback slice
set writeback [get_ports {wb_data[*] wb_fault[*]}]
set_output_delay {*}$core -max 519 $writeback
set_output_delay {*}$core -min 0 $writeback

# Leader and accept
set leader [get_ports {acc_valid lead_valid lead_adv lead_slot[*] lead_line[*]}]
set_input_delay {*}$core -max 234 $leader
set_input_delay {*}$core -min 0 $leader

# Candidates and matched sectors
set candidates [get_ports {cand_valid cand_line[*] qcand_valid qcand_line[*] match_sectors[*]}]
set_output_delay {*}$core -max 703 $candidates
set_output_delay {*}$core -min 0 $candidates

# Metadata, tasks, window and reads
set broadcast [get_ports {meta_valid meta_entry[*] task_valid task_load[*] task_entry[*] task_window}]
lappend broadcast {*}[get_ports {win_data[*] rd_valid rd_load[*] cg_enable rst_n}]
set_input_delay {*}$core -max 469 $broadcast
set_input_delay {*}$core -min 0 $broadcast

# Scan ports
set scan_in [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$core -max 656 $scan_in
set_input_delay {*}$core -min 0 $scan_in
set_output_delay {*}$core -max 656 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
