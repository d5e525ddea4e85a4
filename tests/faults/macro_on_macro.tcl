# The second macro by name moved onto the first
source $::env(FLOW_DIR)/setup.tcl
read_db $results/6_place.odb

set block [ord::get_db_block]
set names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend names [$inst getName] }
}
set names [lsort $names]
set first [$block findInst [lindex $names 0]]
set second [$block findInst [lindex $names 1]]
set status [$second getPlacementStatus]
$second setPlacementStatus PLACED
$second setLocation {*}[$first getLocation]
$second setPlacementStatus $status
puts "fault: [$second getName] moved onto [$first getName]"

check_macros
