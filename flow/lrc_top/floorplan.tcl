source $::env(FLOW_DIR)/setup.tcl

read_verilog $::env(NETLIST)
link_design $design
design_settings
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set partition [$db findMaster lrc_part]
set part_width [expr {[$partition getWidth] / double($dbu)}]
set part_height [expr {[$partition getHeight] / double($dbu)}]

# Die. The band under the partitions carries the 512-bit window east and west; on M4 at 45%
# of its tracks that takes 512 * 0.048 / 0.45 = 55 um. Above the partitions 5.4 um hold the
# lane pins' wires and port buffers. The centre channel takes the north handshake pins down to
# the band, the other two only keep the partitions apart. The centre one is set a track under
# 8 um, because snapping the mirrored copies onto the M5 tracks can widen it by up to 48 nm.
set band [expr {ceil(512 * 0.048 / 0.45 / 2.16) * 2.16}]
set above 5.4
set side 2.16
set channels {4.32 7.92 4.32}
set partitions {u_part0 R0 u_part1 R0 u_part2 MY u_part3 MY}

# R0 copies start on an M5 track and MY copies end half a track past one, so that the
# partitions' pins land on the top's tracks either way.
set x $side
set origins {}
foreach {name orientation} $partitions channel [concat $channels 0] {
  if {$orientation eq "R0"} {
    set x [expr {ceil($x / 0.048) * 0.048}]
  } else {
    set x [expr {ceil(($x + $part_width - 0.024) / 0.048) * 0.048 + 0.024 - $part_width}]
  }
  lappend origins $x
  set x [expr {$x + $part_width + $channel}]
}
set width [expr {ceil(($x + $side) / 0.432) * 0.432}]
set height [expr {ceil(($band + $part_height + $above) / 0.27) * 0.27}]
set part_y $band
puts [format "top: die %.3f x %.3f um, partitions %.3f x %.3f um from y %.2f" \
        $width $height $part_width $part_height $part_y]

set margin_x 0.54
set margin_y 1.08
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]]
source $platform/openRoad/make_tracks.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Partitions in a row along the north edge
foreach {name orientation} $partitions origin $origins {
  place_macro -macro_name $name -location [list $origin $part_y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# Lane pins straight above the partition pins that they feed or read
set pin_depth 0.384
foreach {name orientation} $partitions {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} { continue }
    foreach term [$net getBTerms] {
      if {![string match {ld_*} [$term getName]] && ![string match {wb_*} [$term getName]]} { continue }
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      place_pin -pin_name [$term getName] -layer M5 \
        -location [list $x [expr {$height - $pin_depth / 2}]] -pin_size [list 0.024 $pin_depth]
    }
  }
}

# Load handshake and writeback tag in the centre channel of the north edge
set centre_ports {}
foreach name {ld_valid ld_ready ld_tag wb_valid wb_tag} {
  lappend centre_ports {*}[bus_bits $name]
}
set channel_west [expr {[lindex $origins 1] + $part_width}]
set channel_east [lindex $origins 2]
place_edge_pins $centre_ports north [expr {$channel_west + 1.0}] [expr {$channel_east - 1.0}] M5 $pin_depth

# Sector ports in the centre third of the south edge, with clk and rst_n at the centre. The
# west third stays free of pins for the sector ports' later place.
set sector_ports {}
foreach name {sreq_valid sreq_addr sreq_sectors sreq_tag sreq_credit sret_valid sret_tag sret_sectors sret_data} {
  lappend sector_ports {*}[bus_bits $name]
}
set third [expr {$width / 3.0}]
set middle [expr {$width / 2.0}]
set gap 1.0
set split [expr {int([llength $sector_ports] * ($middle - $gap - $third) / ($third - 2 * $gap))}]
place_edge_pins [lrange $sector_ports 0 [expr {$split - 1}]] south $third [expr {$middle - $gap}] M5 $pin_depth
place_edge_pins {clk rst_n} south [expr {$middle - $gap}] [expr {$middle + $gap}] M5 $pin_depth
place_edge_pins [lrange $sector_ports $split end] south [expr {$middle + $gap}] [expr {2 * $third}] M5 $pin_depth

# East edge of the band: ring on top, scan below it
set east_ports {}
foreach name {scan_en scan_mode} {
  lappend east_ports {*}[bus_bits $name]
}
foreach chain [bus_bits scan_in] out [bus_bits scan_out] {
  lappend east_ports $chain $out
}
foreach name {ring_in_valid ring_in_data ring_out_valid ring_out_data ring_rst_n ring_clk} {
  lappend east_ports {*}[bus_bits $name]
}
place_edge_pins $east_ports east [expr {$margin_y + 1.0}] [expr {$band - 1.0}] M4 $pin_depth

foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} { continue }
  if {[$term getFirstPinPlacementStatus] eq "NONE"} { error "port [$term getName] has no place" }
}

# Port buffers, which sign-off wants at every switching port. buffer_ports leaves out the
# outputs that are constant under the functional constraints: the partitions' scan outputs,
# gated by scan_mode. Those get a buffer here that no later repair may take out.
buffer_ports
set port_buffer [$db findMaster BUFx2_ASAP7_75t_L]
foreach term [$block getBTerms] {
  if {[$term getIoType] ne "OUTPUT" || [$term getNet] eq "NULL"} { continue }
  set net [$term getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [string match BUF* [[[$driver getInst] getMaster] getName]]} { continue }
  set name [regsub -all {[][]} [$term getName] _]
  set inner [odb::dbNet_create $block "${name}driver"]
  $driver disconnect
  $driver connect $inner
  set buffer [odb::dbInst_create $block $port_buffer "${name}port_buffer"]
  [$buffer findITerm A] connect $inner
  [$buffer findITerm Y] connect $net
  $buffer setDoNotTouch 1
  puts "[$term getName]: port buffer added"
}

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
