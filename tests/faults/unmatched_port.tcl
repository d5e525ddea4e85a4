# A copy of the SDC with a delay on a port that the design lacks
source $::env(FLOW_DIR)/setup.tcl
read_db $results/6_place.odb

set sdc [file join $::env(FAULT_DIR) unmatched_port.sdc]
set source [open $::env(SDC_FILE)]
set copy [open $sdc w]
puts $copy [read $source]
puts $copy {set_input_delay -clock clk -max 100 [get_ports {ld_adress[0]}]}
close $source
close $copy

check_sdc_matches $sdc
