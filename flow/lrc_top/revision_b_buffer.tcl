source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/lrc_top/revision_b_setup.tcl

read_db $results/1_pins.odb

set ::clock_tree_built 1
read_constraints

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layers share} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $share
}

# Fill leaves no free site, so it goes for now. The finishing stage puts revision A's fill back
# wherever no new cell stands.
remove_fillers

# Every signal net but the clock tree's is routed again, from a new global route. With revision
# A's other wires kept, the detailed route of the sector nets alone did not close where they all
# turn into the fence past the west line buffer pair. The clock nets keep revision A's wires.
set block [ord::get_db_block]
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} { continue }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
global_route -congestion_report_file $::env(REPORTS_DIR)/2_buffer_first_congestion.rpt
estimate_parasitics -global_routing

# Slew, load and fanout on the new routes. No cell of revision A is resized or moved.
set held [hold_design $results/start_cells.txt]
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/2_buffer_congestion.rpt
release_design $held
check_placement -verbose
estimate_parasitics -global_routing

# Revision A's hold padding on the sector return paths, sized down in place where the move left
# hold to spare at the fast corner. With A's cells only held, the repair on the extracted routes
# reached +11.0 ps there by the flow's timing and -1.0 ps by sign-off's. The global routes read
# those paths far later than the extracted routes do, so the sizing goes as far as hold allows,
# with 10 ps over the flow's hold margin kept for the routes to come.
global_route -start_incremental
set resized [size_return_padding $results/start_cells.txt $::env(ROUTED_SETUP_MARGIN) \
               [expr {$::env(HOLD_MARGIN) + 10}]]
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/2_buffer_sized_congestion.rpt
check_placement -verbose
estimate_parasitics -global_routing
set sizes [open $::env(REPORTS_DIR)/2_buffer_sized.txt w]
foreach entry $resized { puts $sizes [join $entry " "] }
close $sizes

# New cells, which may only be buffers
set start [dict create]
set cells [open $results/start_cells.txt]
while {[gets $cells line] >= 0} {
  dict set start [lindex $line 0] 1
}
close $cells
set added 0
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]]} { continue }
  set master [$inst getMaster]
  if {[$master isSequential] || ![string match BUF* [$master getName]]} {
    error "[$inst getName] ([$master getName]) is not a buffer"
  }
  incr added
}

set report [open $::env(REPORTS_DIR)/2_buffer.rpt w]
foreach line [list \
    "buffers: $added added" \
    "cells of revision A sized down on the sector return paths: [llength $resized]" \
    "nets: $rerouted routed again, clock nets kept" \
    [format "setup worst slack %.1f ps (slow corner), hold %.1f ps (fast corner)" \
       [worst_slack -max -corner slow] [worst_slack -min -corner fast]]] {
  puts $line
  puts $report $line
}
close $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/2_buffer_limits.rpt

write_db $results/2_buffer.odb
write_def $results/2_buffer.def
