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

# One more M6 pair at each partition feed row off the 10.8 um pitch, found from the partition's
# VSS pin shapes (the pair near its north edge).
set partition_master [[ord::get_db] findMaster lrc_part]
set extra_rows {}
foreach mpin [[$partition_master findMTerm VSS] getMPins] {
  foreach shape [$mpin getGeometry] {
    set centre [expr {($part_bottom * $dbu + ([$shape yMin] + [$shape yMax]) / 2) / double($dbu)}]
    set phase [expr {fmod($centre - $core_bottom - $m6_offset + 0.001, 10.8)}]
    if {$phase > 0.01 && $centre ni $extra_rows} { lappend extra_rows $centre }
  }
}
foreach centre $extra_rows {
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 \
      -offset [expr {$centre - $core_bottom}] -number_of_straps 1
}
puts "extra M6 pairs at y [join $extra_rows {, }]"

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

# Each line buffer macro draws about 7.5 mW through its M4 rails, and only one or two core
# straps crossed each macro. Pairs of short M5 straps every 0.432 um over each macro, clear of
# its pin edge, take the rails' current up to every M6 strap of their net that crosses the macro.
proc block_via {block pattern} {
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] && [$sbox getBlockVia] ne "NULL" && [string match $pattern [[$sbox getBlockVia] getName]]} {
          return [$sbox getBlockVia]
        }
      }
    }
  }
  error "no supply via named $pattern"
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
set via45 [block_via $block VIA45*]
set via56 [block_via $block via5_6_120_288_*]
set m5 [[ord::get_db_tech] findLayer M5]
set m6 [[ord::get_db_tech] findLayer M6]
set m6_straps {VDD {} VSS {}}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $m6} {
        dict lappend m6_straps $net_name [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
}
set width 120
set added 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} { continue }
  set box [$inst getBBox]
  set pin_side [expr {[$inst getOrient] in {MY FN} ? "east" : "west"}]
  set low [expr {[$box xMin] + ($pin_side eq "west" ? 1000 : 300)}]
  set high [expr {[$box xMax] - ($pin_side eq "east" ? 1000 : 300)}]
  for {set x $low} {$x + 2 * $width + 72 <= $high} {incr x 432} {
    if {![strap_clear $block $m5 $x [expr {$x + 2 * $width + 72}] [$box yMin] [$box yMax]]} { continue }
    foreach net_name {VDD VSS} offset [list 0 [expr {$width + 72}]] {
      set swire [lindex [[$block findNet $net_name] getSWires] 0]
      set left [expr {$x + $offset}]
      set middle [expr {$left + $width / 2}]
      odb::dbSBox_create $swire $m5 $left [$box yMin] [expr {$left + $width}] [$box yMax] STRIPE
      foreach mpin [[[$inst findITerm $net_name] getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          set rail [expr {[$box yMin] + ([$shape yMin] + [$shape yMax]) / 2}]
          odb::dbSBox_create $swire $via45 $middle $rail STRIPE
        }
      }
      foreach strap [dict get $m6_straps $net_name] {
        lassign $strap x0 y0 x1 y1
        if {$x0 <= $left && $x1 >= $left + $width && $y0 >= [$box yMin] && $y1 <= [$box yMax]} {
          odb::dbSBox_create $swire $via56 $middle [expr {($y0 + $y1) / 2}] STRIPE
        }
      }
    }
    incr added
  }
}
puts "line buffer straps: $added pairs"

write_db $results/4_pdn.odb
write_def $results/4_pdn.def
