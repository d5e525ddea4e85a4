source $::env(FLOW_DIR)/setup.tcl

read_db $results/6_place.odb

# The timing model is written from the constraints without their driving cells, which it would
# otherwise count into every arc, the clock port's one too.
set constraints [open $::env(SDC_FILE)]
set lines [lsearch -all -inline -not -regexp [split [read $constraints] "\n"] {^\s*set_driving_cell}]
close $constraints
set view_constraints [open $results/abstract.sdc w]
puts $view_constraints [join $lines "\n"]
close $view_constraints
read_sdc $results/abstract.sdc
estimate_parasitics -placement

# The partition will route on every layer up to its top one, so the abstract closes all of them
# over the whole block, not only those that placement has used so far.
set block [ord::get_db_block]
set die [$block getDieArea]
set tech [ord::get_db_tech]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} { continue }
  odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  if {[$layer getName] eq $::env(MAX_ROUTING_LAYER)} { break }
}

write_abstract_lef -bloat_occupied_layers $results/$design.lef
write_timing_model -library_name ${design}_slow $results/$design.lib
