source $::env(FLOW_DIR)/setup.tcl

read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC_FILE)

# Port buffers, which sign-off wants at every switching port
buffer_ports

# Cell area after the scan swap, with the macros apart
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# North edge: each lane's slice inputs and writeback outputs, lane 0 at the west
set north_ports {}
for {set lane 0} {$lane < 8} {incr lane} {
  foreach {bus width} {ld_addr 48 ld_size 2 ld_signed 1 ld_mask 1 wb_data 32 wb_fault 1} {
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend north_ports "$bus\[[expr {$lane * $width + $bit}]\]"
    }
  }
}

# South edge, west to east: the window in eight bit slices with the clock in the middle, then
# control and scan, then the leader loop at the corner that faces the die's centre line.
set slices {}
for {set slice 0} {$slice < 8} {incr slice} {
  set bits {}
  for {set byte 0} {$byte < 64} {incr byte} {
    lappend bits "win_data\[[expr {8 * $byte + $slice}]\]"
  }
  lappend slices $bits
}
set south_ports [concat {*}[lrange $slices 0 3] clk {*}[lrange $slices 4 7]]
foreach name {rst_n cg_enable scan_en scan_mode acc_valid rd_valid rd_load \
              task_valid task_load task_entry task_window meta_valid meta_entry} {
  lappend south_ports {*}[bus_bits $name]
}
foreach chain [bus_bits scan_in] out [bus_bits scan_out] {
  lappend south_ports $chain $out
}
foreach name {match_sectors qcand_valid qcand_line cand_valid cand_line \
              lead_slot lead_line lead_adv lead_valid} {
  lappend south_ports {*}[bus_bits $name]
}

set placed [concat $north_ports $south_ports]
foreach term [$block getBTerms] {
  if {[$term getName] ni $placed} { error "port [$term getName] has no place on the partition's edges" }
}

# Width from the busier edge: one pin every second M5 track, and 1 um clear at each corner
set pin_pitch 0.096
set corner 1.0
set grid 0.432
set edge_pins [expr {max([llength $north_ports], [llength $south_ports])}]
set width [expr {ceil(($edge_pins * $pin_pitch + 2 * $corner) / $grid) * $grid}]

# Height for 48% utilization over the core less the macros. The cells get 10% on top for the
# clock tree and repair buffers, and the taps at most one 0.108 um cell every 25 um of each row
# plus two end caps. The core keeps 1.08 um clear of the north and south pins and 0.54 um at the
# sides.
set utilization 0.48
set allowance 0.10
set margin_y 1.08
set margin_x 0.54
set core_width [expr {$width - 2 * $margin_x}]
set tap_density [expr {0.108 * ($core_width / 25.0 + 2) / $core_width}]
set core_height [expr {($cell_area * (1 + $allowance) + $utilization * $macro_area) \
                       / (($utilization - $tap_density) * $core_width)}]
set row_grid 2.16
set core_height [expr {ceil($core_height / $row_grid) * $row_grid}]
set height [expr {$core_height + 2 * $margin_y}]
puts [format "partition: cells %.0f um2 after the scan swap, macros %.0f um2, die %.3f x %.3f um" \
        $cell_area $macro_area $width $height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]]
source $platform/openRoad/make_tracks.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Pins
set pin_depth 0.384
place_edge_pins $north_ports north $corner [expr {$width - $corner}] M5 $pin_depth
place_edge_pins $south_ports south $corner [expr {$width - $corner}] M5 $pin_depth

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
