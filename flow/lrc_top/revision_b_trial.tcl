source $::env(FLOW_DIR)/setup.tcl

read_db $results/6_place.odb
set scan_controls [read_constraints]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]

# Revision A as placed
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
proc sector_slack {ports} {
  set path [lindex [find_timing_paths -through $ports -path_delay max] 0]
  return [get_property $path slack]
}

estimate_parasitics -placement
set sector_ports [get_ports {sreq_* sret_*}]
set start_setup [worst_slack -max]
set start_sector [sector_slack $sector_ports]
report_checks -path_delay max -through $sector_ports -format end -group_path_count 10 \
  > $::env(REPORTS_DIR)/revision_b_trial_before.rpt

# The sector pins move to the west third of the south edge, in the same order, and nothing else
# moves: every placed cell is locked, so only cells that the repair adds can go anywhere.
set sector_bits {}
foreach name {sreq_valid sreq_addr sreq_sectors sreq_tag sreq_credit sret_valid sret_tag sret_sectors sret_data} {
  lappend sector_bits {*}[bus_bits $name]
}
place_edge_pins $sector_bits south 1.0 [expr {$width / 3.0 - 1.0}] M5 0.384

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
# Only the limits of slew, load and wire length are repaired: setup repair would also work on
# paths that the move does not touch, and count those cells against it.
estimate_parasitics -placement
repair_design
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose
estimate_parasitics -placement

# Cells added, removed, resized and moved against revision A
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name]} {
    incr added
    continue
  }
  lassign [dict get $start_places $name] location master
  if {$location ne [$inst getLocation]} { incr moved }
  if {$master ne [[$inst getMaster] getName]} { incr resized }
  dict unset start_places $name
}
set removed [dict size $start_places]

set report [open $::env(REPORTS_DIR)/revision_b_trial.rpt w]
foreach line [list \
    [format "sector pins: %d moved to the west third of the south edge" [llength $sector_bits]] \
    [format "cells: %d added, %d removed, %d resized, %d moved" $added $removed $resized $moved] \
    [format "setup worst slack: %.1f ps before, %.1f ps after (slow corner)" $start_setup [worst_slack -max]] \
    [format "through the sector ports: %.1f ps before, %.1f ps after" \
       $start_sector [sector_slack $sector_ports]]] {
  puts $line
  puts $report $line
}
close $report
report_checks -path_delay max -through $sector_ports -format end -group_path_count 10 \
  > $::env(REPORTS_DIR)/revision_b_trial_after.rpt

write_db $results/revision_b_trial.odb
write_def $results/revision_b_trial.def
