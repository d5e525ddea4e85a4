source $::env(FLOW_DIR)/setup.tcl

read_db $results/8_grt.odb

set ::clock_tree_built 1
read_constraints

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# No wire is set FIXED: the router leaves fixed wires as they are and stalls on them.
detailed_route -output_drc $::env(REPORTS_DIR)/9_drt_drc.rpt -verbose 1

set antennas [check_antennas -report_file $::env(REPORTS_DIR)/9_drt_antennas.rpt]
if {$antennas > 0} { error "$antennas antenna violations after detailed routing" }

write_db $results/9_drt.odb
write_def $results/9_drt.def
