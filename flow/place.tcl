source $::env(FLOW_DIR)/setup.tcl

read_db $results/5_scan_chains.odb
read_sdc $::env(SDC_FILE)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Timing-driven placement buffers and sizes the netlist twice while it spreads the cells (at
# overflows of 0.3 and 0.18), on estimates of places that still move. PLACE_KEEP_REPAIR = 0 keeps
# none of those changes, and leaves the buffering to the repairs after the clock tree, on settled
# places; the default keeps both rounds.
set keep_repair [expr {[info exists ::env(PLACE_KEEP_REPAIR)] ? $::env(PLACE_KEEP_REPAIR) : 1}]
global_placement -timing_driven -density $::env(PLACE_DENSITY) -keep_resize_below_overflow $keep_repair

estimate_parasitics -placement
repair_design

# Tie cells shared
# The repair gives every constant pin a tie cell of its own, which left 513 at the top, nearly
# all on unused write mask and data pins of the register files. Pins of one polarity within
# TIE_SPAN um of each other share one tie cell, up to TIE_FANOUT pins. The shared nets are
# marked dont_touch, because any later repair would split them again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tie_loads {}
set tie_cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match TIE* $master]} { continue }
  set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} { continue }
  lappend tie_cells $inst
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set box [$iterm getBBox]
    lappend tie_loads [list $master [[$iterm getInst] getName] [expr {([$box xMin] + [$box xMax]) / 2}] \
                         [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  }
}
set tie_loads [lsort -index 0 [lsort -index 1 [lsort -integer -index 2 [lsort -integer -index 3 $tie_loads]]]]
set tie_groups {}
set group {}
foreach load $tie_loads {
  lassign $load master owner x y
  if {$group ne {}} {
    set xs [concat $x [lmap item $group {lindex $item 2}]]
    set ys [concat $y [lmap item $group {lindex $item 3}]]
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$master ne [lindex $group 0 0] || [llength $group] >= $::env(TIE_FANOUT) || $span > $::env(TIE_SPAN)} {
      lappend tie_groups $group
      set group {}
    }
  }
  lappend group $load
}
if {$group ne {}} { lappend tie_groups $group }
foreach group $tie_groups {
  if {[llength $group] < 2} { continue }
  set shared [[lindex $group 0 4] getNet]
  foreach load [lrange $group 1 end] {
    set iterm [lindex $load 4]
    $iterm disconnect
    $iterm connect $shared
  }
  $shared setDoNotTouch 1
}
set removed 0
foreach inst $tie_cells {
  set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
  if {[lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}] eq {}} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "tie cells: [llength $tie_cells] before sharing, [llength $tie_groups] after, $removed removed"

detailed_placement
improve_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set scan_en_loads [llength [[[$block findBTerm scan_en] getNet] getITerms]]

set report [open $::env(REPORTS_DIR)/6_place.rpt w]
puts $report [format "utilization %.1f%% (%.0f um2 of cells, taps and buffers over %.0f um2 of core less %.0f um2 of macros)" \
  [expr {100 * $cell_area / ($core_area - $macro_area)}] $cell_area $core_area $macro_area]
puts $report [format "setup worst slack %.1f ps, tns %.1f ps (slow corner)" \
  [worst_slack -max] [total_negative_slack -max]]
puts $report "scan_en port drives $scan_en_loads pins"
close $report
report_checks -path_delay max -group_path_count 10 -format end > $::env(REPORTS_DIR)/6_place_ends.rpt
report_checks -path_delay max -fields {slew cap input_pins fanout} -digits 1 > $::env(REPORTS_DIR)/6_place_paths.rpt
report_design_area
report_worst_slack -max
report_tns

# Guards, ahead of the checkpoint so that a failing run leaves none. The SDC is read again, with
# the scan controls held as in the functional mode, so that its queries can be watched.
check_sdc_matches $::env(SDC_FILE)
check_endpoints
check_macros
check_supply_pins

write_db $results/6_place.odb
write_def $results/6_place.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $results/6_place.v

# Congestion of a trial global route, for the report only; the checkpoint above keeps no routes.
foreach {layers share} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $share
}
global_route -congestion_report_file $::env(REPORTS_DIR)/6_place_congestion.rpt
