source $::env(FLOW_DIR)/setup.tcl

read_db $results/8_grt.odb

set ::clock_tree_built 1
read_constraints

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# No wire is set FIXED: the router leaves fixed wires as they are and stalls on them.
detailed_route -output_drc $::env(REPORTS_DIR)/9_drt_drc.rpt -verbose 1

# Where the global routes' estimate left too little, hold and slew are repaired again on the
# extracted routes, first with the scan controls free as in the flow's other hold repairs. With
# them free, setup reads about -4 ns on paths that no mode times, so that pass repairs no setup:
# a second pass in the functional mode repairs setup to its margin, keeping hold. Hold cells
# that the global routes' estimate laid on a path which now has hold to spare can then be sized
# down or taken out; a top built without that pass missed setup by 1.5 ps behind four of them.
if {$::env(ROUTED_REPAIR)} {
  set scan_controls [get_ports {scan_en scan_mode}]
  set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
  unset_case_analysis $scan_controls
  unset_dont_use $hold_cells
  routed_repair $::env(HOLD_MARGIN) $::env(SLEW_MARGIN)
  set_case_analysis 0 $scan_controls
  routed_repair $::env(HOLD_MARGIN) $::env(SLEW_MARGIN) $::env(ROUTED_SETUP_MARGIN)
  set_dont_use $hold_cells
}

set antennas [check_antennas -report_file $::env(REPORTS_DIR)/9_drt_antennas.rpt]
if {$antennas > 0} { error "$antennas antenna violations after detailed routing" }

write_db $results/9_drt.odb
write_def $results/9_drt.def
