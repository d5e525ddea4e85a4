source $::env(FLOW_DIR)/setup.tcl

read_db $results/3_macros.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 that are also the partition's supply pins. The top's M6
# straps cross these stripes, and they are the only points where the partition is fed.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAM rails run east and west on M4, and the M5 straps that pass over each macro pick them up.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_32x46 -halo 0.5
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

write_db $results/4_pdn.odb
write_def $results/4_pdn.def
