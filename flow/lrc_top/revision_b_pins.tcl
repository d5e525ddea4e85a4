source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/lrc_top/revision_b_setup.tcl

read_db $::env(START_ODB)

set ::clock_tree_built 1
read_constraints
foreach corner $corners {
  read_spef -corner $corner $::env(START_SPEF)
}

# Revision A's routed top, timed with revision B's budgets
port_slacks $::env(REPORTS_DIR)/1_pins_before.rpt

# Revision A's cells, kept for the count of changes and for putting its fill back
set block [ord::get_db_block]
set cells [open $results/start_cells.txt w]
foreach inst [$block getInsts] {
  puts $cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
close $cells

# Revision A's pins
set pin_boxes [dict create]
foreach term [$block getBTerms] {
  set boxes {}
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict set pin_boxes [$term getName] $boxes
}

# The sector pins go to the west third of the south edge as the mirror image of their row in the
# centre third, so that each stands about as far from the sector port fence as it did in revision
# A. In revision A's own order the return's valid, tag and sector pins, whose paths have logic
# ahead of their registers, would stand 84 um from the fence instead of 3 um. clk and rst_n stay
# at the centre.
set sector_bits {}
foreach name {sreq_valid sreq_addr sreq_sectors sreq_tag sreq_credit sret_valid sret_tag sret_sectors sret_data} {
  lappend sector_bits {*}[bus_bits $name]
}
set dbu [$block getDbUnitsPerMicron]
set width [expr {[[$block getDieArea] dx] / double($dbu)}]
set third [expr {$width / 3.0}]
place_edge_pins [lreverse $sector_bits] south 1.0 [expr {$third - 1.0}] M5 0.384

# Every other pin must be where it was, and the sector pins must stand in the mirror image of
# their order, all inside the west third.
set faults {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {$name in $sector_bits || [$term getSigType] in {POWER GROUND}} { continue }
  set boxes {}
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {$boxes ne [dict get $pin_boxes $name]} { lappend faults "$name moved" }
}
set last -1
foreach name [lreverse $sector_bits] {
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$x <= $last} { lappend faults "$name is out of order" }
  if {[$box xMax] > $third * $dbu || [$box yMin] != 0} { lappend faults "$name is outside the west third" }
  set last $x
}
puts "pins: [llength $sector_bits] sector pins moved, [llength $faults] faults"
if {[llength $faults] > 0} { error "pin move: [join [lrange $faults 0 9] {; }]" }

write_db $results/1_pins.odb
write_def $results/1_pins.def
