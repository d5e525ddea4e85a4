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

# Each SRAM draws about 6.6 mW through eleven M4 rails per supply, and with only the one or two
# core straps that cross it, each rail's current went through a single two-cut via: 1.5% of drop
# at the SRAM. Five more pairs of short M5 straps over each macro, clear of its pin edge, share
# that current.
set block [ord::get_db_block]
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
proc strap_clear {block layer x_low x_high y_low y_high} {
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [$sbox getTechLayer] ne $layer} { continue }
        if {[$sbox xMax] + 72 > $x_low && [$sbox xMin] - 72 < $x_high && [$sbox yMax] > $y_low && [$sbox yMin] < $y_high} {
          return 0
        }
      }
    }
  }
  return 1
}
set m5 [[ord::get_db_tech] findLayer M5]
set width 120
set pair_pitch 864
set added 0
foreach inst [$block getInsts] {
  if {![string match fakeregfile* [[$inst getMaster] getName]]} { continue }
  set box [$inst getBBox]
  # pins on the west edge, or on the east edge when the macro is flipped
  set pin_side [expr {[$inst getOrient] eq "MY" ? "east" : "west"}]
  set low [expr {[$box xMin] + ($pin_side eq "west" ? 1000 : 300)}]
  set high [expr {[$box xMax] - ($pin_side eq "east" ? 1000 : 300)}]
  for {set x $low} {$x + 2 * $width + 72 <= $high} {incr x $pair_pitch} {
    if {![strap_clear $block $m5 $x [expr {$x + 2 * $width + 72}] [$box yMin] [$box yMax]]} { continue }
    foreach net_name {VDD VSS} offset [list 0 [expr {$width + 72}]] {
      set net [$block findNet $net_name]
      set swire [lindex [$net getSWires] 0]
      set left [expr {$x + $offset}]
      odb::dbSBox_create $swire $m5 $left [$box yMin] [expr {$left + $width}] [$box yMax] STRIPE
      set iterm [$inst findITerm $net_name]
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          set rail_low [expr {[$box yMin] + [$shape yMin]}]
          set rail_high [expr {[$box yMin] + [$shape yMax]}]
          odb::dbSBox_create $swire [dict get $via_names $net_name] [expr {$left + $width / 2}] \
              [expr {($rail_low + $rail_high) / 2}] STRIPE
        }
      }
    }
    incr added
  }
}
puts "SRAM straps: $added pairs"

# Every M5 strap is a supply pin.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set port [$block findBTerm $net_name]
  if {$port eq "NULL"} {
    set port [odb::dbBTerm_create $net $net_name]
    $port setSigType [$net getSigType]
    $port setIoType INOUT
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $m5} { continue }
      set pin [odb::dbBPin_create $port]
      odb::dbBox_create $pin $m5 [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
      $pin setPlacementStatus FIRM
    }
  }
}

write_db $results/4_pdn.odb
write_def $results/4_pdn.def
