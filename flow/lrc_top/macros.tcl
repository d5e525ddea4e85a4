source $::env(FLOW_DIR)/setup.tcl

read_db $results/2_scan_swap.odb
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr {[$die xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set band [expr {[[[$block findInst u_part0] getBBox] yMin] / double($dbu)}]

# Line buffer SRAMs in the order of the return bytes they store
set ordered {}
foreach sram [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64"] {
  set ports [ports_through_registers [get_pins [get_full_name $sram]/wdata_in*] in]
  set ports [lsearch -all -inline -glob [lmap port $ports {get_full_name $port}] {sret_data*}]
  if {$ports eq {}} { error "[get_full_name $sram] stores no return data" }
  lappend ordered [list [mean_pin_x [get_ports $ports]] $sram]
}
set ordered [lsort -real -index 0 $ordered]
if {[llength $ordered] != 8} { error "expected 8 line buffer SRAMs, found [llength $ordered]" }

# Sector port registers and their port buffers stand at the boundary of the west and centre
# thirds, so that the same cells serve the sector pins in the centre third now and in the west
# third after the pin move, each within about 110 um.
set sector_ports [get_ports {sreq_* sret_*}]
set sector_cells [concat \
  [get_fanout -from [get_ports -filter "direction == input" {sreq_* sret_*}] -endpoints_only -only_cells] \
  [get_fanin -to [get_ports -filter "direction == output" {sreq_* sret_*}] -startpoints_only -only_cells]]
set sector_insts {}
foreach cell $sector_cells {
  if {[get_full_name $cell] eq ""} { continue }
  lappend sector_insts [sta::sta_to_db_inst $cell]
}
foreach port $sector_ports {
  foreach iterm [[[$block findBTerm [get_full_name $port]] getNet] getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} { lappend sector_insts [$iterm getInst] }
  }
}
set sector_insts [lsort -unique $sector_insts]
set sector_area 0.0
foreach inst $sector_insts {
  set master [$inst getMaster]
  set sector_area [expr {$sector_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}
set fence_bottom [expr {$core_bottom}]
set fence_top [expr {$band - 2.0}]
set fence_width [expr {$sector_area / (0.5 * ($fence_top - $fence_bottom))}]
set fence_left [expr {round(($width / 3.0 - $fence_width / 2.0) / 0.054) * 0.054}]
set fence_right [expr {round(($width / 3.0 + $fence_width / 2.0) / 0.054) * 0.054}]
set region [odb::dbRegion_create $block sector_ports]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($fence_left * $dbu)}] [expr {round($fence_bottom * $dbu)}] \
  [expr {round($fence_right * $dbu)}] [expr {round($fence_top * $dbu)}]
set group [odb::dbGroup_create $region sector_ports]
foreach inst $sector_insts { $group addInst $inst }
puts [format "sector ports: %d cells, %.0f um2, fence %.1f to %.1f um" \
        [llength $sector_insts] $sector_area $fence_left $fence_right]

# Four facing pairs on the band's floor, two on each side of the fence, so that the line buffer
# is centred on the boundary of the west and centre thirds. The return data then runs from the
# pins to the sector registers and on into the macros beside them, from either pin set, and no
# longer goes back east over its own pins to macros above them. Pins are on the west edge (M4):
# the MY copy faces east, the R0 copy west, across a channel that takes their hold buffers.
set sram_width [expr {[[[ord::get_db] findMaster fakeregfile_64x64] getWidth] / double($dbu)}]
set channel 6.0
set gap 2.0
set pair_width [expr {2 * $sram_width + $channel}]
set row_y [expr {ceil(($core_bottom + 2.16) / 0.048) * 0.048}]
set lefts {}
for {set pair 2} {$pair > 0} {incr pair -1} {
  lappend lefts [expr {floor(($fence_left - $gap - $pair * $pair_width - ($pair - 1) * $gap) / 0.054) * 0.054}]
}
for {set pair 0} {$pair < 2} {incr pair} {
  lappend lefts [expr {ceil(($fence_right + $gap + $pair * ($pair_width + $gap)) / 0.054) * 0.054}]
}
foreach {west east} $ordered left $lefts {
  place_macro -macro_name [get_full_name [lindex $west 1]] -location [list $left $row_y] -orientation MY -exact
  place_macro -macro_name [get_full_name [lindex $east 1]] \
    -location [list [expr {$left + $sram_width + $channel}] $row_y] -orientation R0 -exact
}
puts [format "line buffer: %.1f to %.1f um" [lindex $lefts 0] [expr {[lindex $lefts end] + $pair_width}]]

# Halos as in the partition: 1 um across, two rows along
set halo_x 1.0
set halo_y 0.54
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}] \
    [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}]
}

# Taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo_x -halo_width_y $halo_y

write_db $results/3_macros.odb
write_def $results/3_macros.def
