# The first register by name loses its clock
source $::env(FLOW_DIR)/setup.tcl
read_db $results/6_place.odb

set clock_pins [lsort [lmap pin [all_registers -edge_triggered -clock_pins] {get_full_name $pin}]]
set iterm [sta::sta_to_db_pin [sta::find_pin [lindex $clock_pins 0]]]
puts "fault: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] taken off net [[$iterm getNet] getName]"
$iterm disconnect

read_sdc $::env(SDC_FILE)
check_endpoints
