source $::env(FLOW_DIR)/setup.tcl

read_db $results/3_macros.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 and straps on M5. The supply pins are drawn below, where the top's M6
# straps cross these stripes.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAM rails run east and west on M4, and the M5 straps that pass over each macro pick them up.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_32x46 -halo 0.5
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Feed rows: the top's M6 strap pairs cross the stripes with the VSS strap centred 5.4 um above
# the partition's lower edge and every 10.8 um after, VDD one strap pitch above it, and one more
# pair near the north edge, where the writeback band's stripe ends were otherwise fed from 10 um
# away. The partition is fed only there.
set block [ord::get_db_block]
set m6_width 288
set m6_pitch 384
set feed_rows {}
for {set y 5400} {$y + $m6_pitch + $m6_width < [[$block getDieArea] yMax]} {incr y 10800} {
  lappend feed_rows $y
}
lappend feed_rows [expr {[lindex $feed_rows end] + 7200}]
set feeds {VDD {} VSS {}}
foreach y $feed_rows {
  dict lappend feeds VSS [list [expr {$y - $m6_width / 2}] [expr {$y + $m6_width / 2}]]
  dict lappend feeds VDD [list [expr {$y + $m6_pitch - $m6_width / 2}] [expr {$y + $m6_pitch + $m6_width / 2}]]
}

# Each SRAM draws about 6 mW through eleven M4 rails per supply, and the IR drop run draws each
# rail's current at the middle of the macro. With only the one or two core straps that cross a
# macro, that current went through a single two-cut via. Pairs of 0.24 um M5 straps cover each
# macro at a 0.624 um pitch, the middle pair one on each side of the macro's centre line, with
# two vias (four cuts) on every rail they cross. Each strap runs on to the nearest feed row of
# its net below and above the macro, so that it is fed directly.
set via_names {VDD {} VSS {}}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] && [$sbox getBlockVia] ne "NULL" && [string match VIA45* [[$sbox getBlockVia] getName]]} {
        dict set via_names $net_name [$sbox getBlockVia]
      }
    }
  }
}

# A strap is clear when no supply wire of the other net comes within the spacing and no wire
# of its own net overlaps it, except one of the same column.
proc strap_clear {block layer net_name x_low x_high y_low y_high} {
  foreach other {VDD VSS} {
    foreach swire [[$block findNet $other] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [$sbox getTechLayer] ne $layer} { continue }
        if {[$sbox yMax] <= $y_low || [$sbox yMin] >= $y_high} { continue }
        if {$other eq $net_name && [$sbox xMin] == $x_low && [$sbox xMax] == $x_high} { continue }
        if {[$sbox xMax] + 72 > $x_low && [$sbox xMin] - 72 < $x_high} { return 0 }
      }
    }
  }
  return 1
}
proc strap_ends {rows low high} {
  set bottom $low
  set top $high
  foreach row $rows {
    lassign $row row_low row_high
    if {$row_low <= $low} { set bottom $row_low }
  }
  foreach row [lreverse $rows] {
    lassign $row row_low row_high
    if {$row_high >= $high} { set top $row_high }
  }
  return [list $bottom $top]
}
set m4 [[ord::get_db_tech] findLayer M4]
set m5 [[ord::get_db_tech] findLayer M5]
set width 240
set gap 72
set pair_pitch [expr {2 * ($width + $gap)}]
set added 0
foreach inst [$block getInsts] {
  if {![string match fakeregfile* [[$inst getMaster] getName]]} { continue }
  set box [$inst getBBox]
  set pin_side [expr {[$inst getOrient] in {MY FN} ? "east" : "west"}]
  set low [expr {[$box xMin] + ($pin_side eq "west" ? 1000 : 300)}]
  set high [expr {[$box xMax] - ($pin_side eq "east" ? 1000 : 300)}]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set ends {}
  foreach net_name {VDD VSS} {
    dict set ends $net_name [strap_ends [dict get $feeds $net_name] [$box yMin] [$box yMax]]
  }

  # Pair origins outward from the centre line
  set first [expr {$centre - $gap / 2 - $width}]
  set origins {}
  for {set x $first} {$x >= $low} {incr x -$pair_pitch} { lappend origins $x }
  for {set x [expr {$first + $pair_pitch}]} {$x + 2 * $width + $gap <= $high} {incr x $pair_pitch} { lappend origins $x }

  foreach x $origins {
    if {$x + 2 * $width + $gap > $high} { continue }
    foreach net_name {VDD VSS} offset [list 0 [expr {$width + $gap}]] {
      set left [expr {$x + $offset}]
      lassign [dict get $ends $net_name] bottom top
      if {![strap_clear $block $m5 $net_name $left [expr {$left + $width}] $bottom $top]} { continue }
      set swire [lindex [[$block findNet $net_name] getSWires] 0]
      odb::dbSBox_create $swire $m5 $left $bottom [expr {$left + $width}] $top STRIPE
      set middle [expr {$left + $width / 2}]
      foreach mpin [[[$inst findITerm $net_name] getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          set rail [expr {[$box yMin] + ([$shape yMin] + [$shape yMax]) / 2}]
          foreach shift {-58 58} {
            odb::dbSBox_create $swire [dict get $via_names $net_name] [expr {$middle + $shift}] $rail STRIPE
          }
          # The two vias' M4 pads stand 12 nm apart, under the 40 nm spacing rule, so one M4
          # pad joins them.
          odb::dbSBox_create $swire $m4 [expr {$middle - 110}] [expr {$rail - 12}] \
              [expr {$middle + 110}] [expr {$rail + 12}] STRIPE
        }
      }
      incr added
    }
  }
}
puts "SRAM straps: $added"

# Supply pins where a feed row of the same net crosses an M5 strap. The top's abstract draws a
# pin's current at the middle of its shape, so pins the length of a stripe would bring a whole
# stripe's current down through one via.
set pins 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set port [$block findBTerm $net_name]
  if {$port eq "NULL"} {
    set port [odb::dbBTerm_create $net $net_name]
    $port setSigType [$net getSigType]
    $port setIoType INOUT
  }
  $port setSpecial
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $m5} { continue }
      foreach row [dict get $feeds $net_name] {
        lassign $row row_low row_high
        if {$row_low < [$sbox yMin] || $row_high > [$sbox yMax]} { continue }
        set pin [odb::dbBPin_create $port]
        odb::dbBox_create $pin $m5 [$sbox xMin] $row_low [$sbox xMax] $row_high
        $pin setPlacementStatus FIRM
        incr pins
      }
    }
  }
}
puts "supply pins: $pins at [llength $feed_rows] feed rows"

write_db $results/4_pdn.odb
write_def $results/4_pdn.def
