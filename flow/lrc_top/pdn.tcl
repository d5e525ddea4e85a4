source $::env(FLOW_DIR)/setup.tcl

read_db $results/3_macros.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]

# Rails and M5 straps as in the partitions, M6 and M7 straps over the whole die, and M8 and M9
# for power alone with each rail's bumps 50 um apart. M8 runs at the layer's widest every 6 um
# (wide M8 needs 1 um of spacing), since M7 straps 50 um long between M8 straps would carry a
# partition's current (about 11 uA/um2) with some 4% of drop. The M6 pitch leaves about 10 um of
# tracks between strap pairs for the window bus over the partitions' south edges, and each
# pair crosses every partition stripe. Cut pitches on V6 and V8 keep the via arrays to the
# kit's spacing rules.
# The M6 pairs start half a pitch above the partitions' lower edge, clear of the ends of
# their M5 stripes.
set part_bottom [expr {[[[$block findInst u_part0] getBBox] yMin] / double($dbu)}]
set m6_offset [expr {fmod($part_bottom + 5.4 - $core_bottom, 10.8)}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 3.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 50.0 -offset 5.0

# The line buffer draws about 2 W/mm2, so over it M9 gets a strap of the layer's widest (2 um)
# in each gap between the regular ones, 2.25 times the metal.
set lb_left 1e9
set lb_right 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} { continue }
  set box [$inst getBBox]
  set lb_left [expr {min($lb_left, [$box xMin] / double($dbu))}]
  set lb_right [expr {max($lb_right, [$box xMax] / double($dbu))}]
}
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
foreach {layer low high} [list M9 [expr {$lb_left - $core_left}] [expr {$lb_right - $core_left}]] {
  set first [expr {floor(($low - 5.0) / 50.0) * 50.0 + 17.5}]
  set count [expr {int(ceil(($high - $first) / 50.0))}]
  add_pdn_stripe -grid core -layer $layer -width 2.0 -pitch 50.0 -offset $first -number_of_straps $count
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions are fed where the M6 straps cross their M5 supply pins.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells lrc_part
add_pdn_connect -grid partitions -layers {M5 M6}

define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo 0.5
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

write_db $results/4_pdn.odb
write_def $results/4_pdn.def
