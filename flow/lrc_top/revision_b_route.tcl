source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/lrc_top/revision_b_setup.tcl

read_db $results/2_buffer.odb

set ::clock_tree_built 1
read_constraints

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The clock nets keep revision A's wires, and the router takes up every other net.
detailed_route -output_drc $::env(REPORTS_DIR)/3_route_drc.rpt -verbose 1

# Hold and slew are repaired on the extracted routes with the scan controls free as in revision
# A's own repairs, for the hold of the scan paths, whose wires are new too; then setup, hold and
# slew in the functional mode, setup to its margin, since with the controls free setup reads
# about -4 ns on paths that no mode times. The sector pins stand up to 95 um nearer the fence
# or further from it than in revision A, so a sector path can lose hold as well as setup.
set held [hold_design $results/start_cells.txt]
set scan_controls [get_ports {scan_en scan_mode}]
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
unset_dont_use $hold_cells
unset_case_analysis $scan_controls
routed_repair $::env(HOLD_MARGIN) $::env(SLEW_MARGIN)
set_case_analysis 0 $scan_controls
routed_repair $::env(HOLD_MARGIN) $::env(SLEW_MARGIN) $::env(ROUTED_SETUP_MARGIN)
set_dont_use $hold_cells
release_design $held
check_placement -verbose

set antennas [check_antennas -report_file $::env(REPORTS_DIR)/3_route_antennas.rpt]
if {$antennas > 0} { error "$antennas antenna violations after detailed routing" }

write_db $results/3_route.odb
write_def $results/3_route.def
