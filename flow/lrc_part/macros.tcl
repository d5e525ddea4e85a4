source $::env(FLOW_DIR)/setup.tcl

read_db $results/2_scan_swap.odb
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Assembly SRAMs are those whose read data reach the writeback registers; the rest hold metadata.
set srams [get_cells -hierarchical -filter "ref_name == fakeregfile_32x46"]
set writeback_flops [get_fanin -to [get_ports {wb_data* wb_fault*}] -startpoints_only -only_cells]
set writeback_inputs [get_pins -of_objects $writeback_flops -filter "direction == input"]
set writeback_sources [lmap cell [get_fanin -to $writeback_inputs -startpoints_only -only_cells] {get_full_name $cell}]
set assembly {}
set metadata {}
foreach sram $srams {
  if {[get_full_name $sram] in $writeback_sources} {
    lappend assembly $sram
  } else {
    lappend metadata $sram
  }
}
if {[llength $assembly] != 6 || [llength $metadata] != 3} {
  error "expected 6 assembly and 3 metadata SRAMs, found [llength $assembly] and [llength $metadata]"
}

# Each assembly SRAM goes under the north pins that its data reach, west to east.
set ordered {}
foreach sram $assembly {
  set ports [ports_through_registers [get_pins [get_full_name $sram]/rdata_out*] out]
  if {$ports eq {}} { error "[get_full_name $sram] reaches no port" }
  lappend ordered [list [mean_pin_x $ports] $sram]
}
set assembly [lmap item [lsort -real -index 0 $ordered] {lindex $item 1}]

# The north band holds the registers on the north pins (lane slices in, writeback out) and their
# port buffers, at 60% density; the assembly row sits right under it.
set north_flops [concat \
  [get_fanout -from [get_ports {ld_addr* ld_size* ld_signed* ld_mask*}] -endpoints_only -only_cells] \
  $writeback_flops]
set band_area 0.0
foreach cell $north_flops {
  set master [[sta::sta_to_db_inst $cell] getMaster]
  set band_area [expr {$band_area + ([$master getWidth] * [$master getHeight]) / double($dbu * $dbu)}]
}
set band_area [expr {$band_area + [llength [get_ports {ld_* wb_*}]] * 0.27 * 0.27}]
set band [expr {$band_area / (0.6 * ($core_right - $core_left))}]
puts [format "north band: %.0f um2 of registers and buffers, %.1f um tall" $band_area $band]

# SRAM pins sit on the west edge (M4), so the R0 and MY copies of a pair face each other across
# a channel that takes their hold buffers: about five per input of both macros. The pair's 300
# signal wires can leave the channel only northward or southward, on M3 and M5, and at 6 um its
# ends overflowed the global routes by a track or two, so the channel is 8 um wide.
set sram [[ord::get_db] findMaster fakeregfile_32x46]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]
set channel 8.0
set pair_width [expr {2 * $sram_width + $channel}]
set span [expr {($core_right - $core_left) / 3.0}]
set row_top [expr {$core_top - $band}]
set row_y [expr {floor(($row_top - $sram_height) / 0.048) * 0.048}]
foreach {west east} $assembly pair {0 1 2} {
  set pair_left [expr {$core_left + ($pair + 0.5) * $span - $pair_width / 2.0}]
  set pair_left [expr {round($pair_left / 0.054) * 0.054}]
  place_macro -macro_name [get_full_name $west] -location [list $pair_left $row_y] -orientation MY -exact
  place_macro -macro_name [get_full_name $east] \
    -location [list [expr {$pair_left + $sram_width + $channel}] $row_y] -orientation R0 -exact
}

# Metadata SRAMs stand in a column at the inner south corner with their pins facing west,
# towards the lane queue and comparators.
set column_x [expr {floor(($core_right - 1.0 - $sram_width) / 0.054) * 0.054}]
set column_y [expr {ceil(($core_bottom + 2.16) / 0.048) * 0.048}]
foreach name [lsort [lmap sram $metadata {get_full_name $sram}]] {
  place_macro -macro_name $name -location [list $column_x $column_y] -orientation R0 -exact
  set column_y [expr {ceil(($column_y + $sram_height + 2.0) / 0.048) * 0.048}]
}

# Halos of 1 um across and two rows along, so that buffers can stand next to every pin
set halo_x 1.0
set halo_y 0.54
foreach sram $srams {
  set inst [sta::sta_to_db_inst $sram]
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}] \
    [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}]
}

# Taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo_x -halo_width_y $halo_y

write_db $results/3_macros.odb
write_def $results/3_macros.def
