source $::env(FLOW_DIR)/setup.tcl

read_db $results/final.odb

# One corner a session: with several loaded, every view would take the slow corner's clock to
# output, which hides hold misses at the top.
if {[llength $corners] != 1} { error "views are written one corner at a time, not for $corners" }
set corner [lindex $corners 0]

# The timing model is written from the constraints without their driving cells, which it would
# otherwise count into every arc, the clock port's one too. Scan controls stay free, so that the
# model keeps the shift arcs for the top's shift mode.
set constraints [open $::env(SDC_FILE)]
set lines [lsearch -all -inline -not -regexp [split [read $constraints] "\n"] {^\s*set_driving_cell}]
close $constraints
set view_constraints [open $results/abstract_$corner.sdc w]
puts $view_constraints [join $lines "\n"]
close $view_constraints
set ::scan_free 1
set ::clock_tree_built 1
read_sdc $results/abstract_$corner.sdc
read_spef $results/final.spef

write_timing_model -library_name ${design}_$corner -corner $corner $results/${design}_$corner.lib

# The abstract closes every routing layer of the partition over the whole block.
if {[info exists ::env(ABSTRACT_LEF)]} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} { continue }
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    if {[$layer getName] eq $::env(MAX_ROUTING_LAYER)} { break }
  }
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
}
