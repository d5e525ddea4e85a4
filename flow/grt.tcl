source $::env(FLOW_DIR)/setup.tcl

read_db $results/7_cts.odb

set ::clock_tree_built 1
set scan_controls [read_constraints]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layers share} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $share
}

global_route -congestion_report_file $::env(REPORTS_DIR)/8_grt_first_congestion.rpt
estimate_parasitics -global_routing

# Repair on the routes, which the router then mends where cells moved
# Hold first: the setup repair takes back every step that costs hold slack, so ends that
# already miss hold on the routes would stop it.
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN)
repair_hold $scan_controls
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold $scan_controls
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/8_grt_congestion.rpt
estimate_parasitics -global_routing

source $::env(FLOW_DIR)/report.tcl
stage_report 8_grt

# The kit's technology LEF has no antenna rules, so nothing can need repair here. A count above
# zero means that the LEF has changed, and the repair must be planned for its rules.
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/8_grt_antennas.rpt]
if {$antennas > 0} { error "$antennas antenna violations on the global routes" }

# Detailed routing starts only with timing nearly met. The router itself refuses routes where a
# gcell edge is short of tracks; the edges that only exceed the capacity less the layer
# adjustment are counted for the record.
set congestion [open $::env(REPORTS_DIR)/8_grt_congestion.rpt]
set crowded [regexp -all {violation type} [read $congestion]]
close $congestion
set setup [worst_slack -max -corner slow]
set hold [worst_slack -min]
set report [open $::env(REPORTS_DIR)/8_grt.rpt a]
puts $report "overflow: $crowded gcell edges over the adjusted capacity"
close $report
if {$setup < -$::env(ROUTE_SETUP_LIMIT)} {
  error [format "setup misses by %.1f ps, over the %s ps allowed into detailed routing" [expr {-$setup}] $::env(ROUTE_SETUP_LIMIT)]
}
if {$hold < -$::env(ROUTE_HOLD_LIMIT)} {
  error [format "hold misses by %.1f ps, over the %s ps allowed into detailed routing" [expr {-$hold}] $::env(ROUTE_HOLD_LIMIT)]
}

write_db $results/8_grt.odb
write_def $results/8_grt.def
