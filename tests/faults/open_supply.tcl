# The first standard cell by name loses its VDD connection
source $::env(FLOW_DIR)/setup.tcl
read_db $results/6_place.odb

set block [ord::get_db_block]
set names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} { lappend names [$inst getName] }
}
set names [lsort $names]
set iterm [[$block findInst [lindex $names 0]] findITerm VDD]
puts "fault: [lindex $names 0]/VDD taken off net [[$iterm getNet] getName]"
$iterm disconnect

check_supply_pins
