source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/lrc_top/revision_b_setup.tcl

read_db $results/3_route.odb

set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]

# Revision A's cells
set start [dict create]
set cells [open $results/start_cells.txt]
while {[gets $cells line] >= 0} {
  dict set start [lindex $line 0] [lrange $line 1 end]
}
close $cells

# Cells of revision B that revision A lacks, by row
set new_spans [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]]} { continue }
  set box [$inst getBBox]
  dict lappend new_spans [$box yMin] [list [$box xMin] [$box xMax]]
}

# Revision A's fill goes back under its own names wherever no new cell stands, and the gaps
# beside the new cells get fill of their own.
set restored 0
set dropped 0
dict for {name entry} $start {
  lassign $entry master_name x y orient
  if {![string match FILLER* $master_name]} { continue }
  set master [$db findMaster $master_name]
  set right [expr {$x + [$master getWidth]}]
  set free 1
  if {[dict exists $new_spans $y]} {
    foreach span [dict get $new_spans $y] {
      if {$x < [lindex $span 1] && $right > [lindex $span 0]} { set free 0; break }
    }
  }
  if {!$free} {
    incr dropped
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setSourceType DIST
  incr restored
}
puts "fill: $restored cells of revision A put back, $dropped under new cells left out"
filler_placement -prefix ECO_FILLER_ {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Every site of every row must hold a cell, as in revision A.
set dbu [$block getDbUnitsPerMicron]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy]) / ($dbu * $dbu)}]
}
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { continue }
  set placed_area [expr {$placed_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}
puts [format "rows %.2f um2, cells and fill %.2f um2" $row_area $placed_area]
if {abs($row_area - $placed_area) > 0.01} {
  error [format "%.2f um2 of the rows stay empty" [expr {$row_area - $placed_area}]]
}

set antennas [check_antennas -report_file $::env(REPORTS_DIR)/final_antennas.rpt]
if {$antennas > 0} { error "$antennas antenna violations" }
drt::check_drc -output_file $::env(REPORTS_DIR)/final_drc.rpt
set drc [open $::env(REPORTS_DIR)/final_drc.rpt]
set violations [regexp -all {violation type} [read $drc]]
close $drc

# Database, DEF and netlist go out before extraction, which drops the router's patches.
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} $results/final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
foreach corner $corners {
  read_spef -corner $corner $results/final.spef
}

source $::env(FLOW_DIR)/report.tcl
stage_report final
port_slacks $::env(REPORTS_DIR)/final_ports.rpt

# Changes against revision A's placed cells, as sign-off counts them: fill, taps and blocks left
# out. Each added, removed, resized or moved cell counts against the 3% of the level's cells that
# revision B may change.
proc counted {master_name} {
  if {[string match FILLER* $master_name] || [string match TAPCELL* $master_name]} { return 0 }
  return [expr {![[[ord::get_db] findMaster $master_name] isBlock]}]
}
set added {}
set removed 0
set resized 0
set moved 0
set fill_added 0
set base 0
dict for {name entry} $start {
  if {[counted [lindex $entry 0]]} { incr base }
}
set seen [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {[string match FILLER* $master_name] && ![dict exists $start $name]} { incr fill_added }
  if {![counted $master_name]} { continue }
  if {![dict exists $start $name]} {
    lappend added $inst
    continue
  }
  dict set seen $name 1
  lassign [dict get $start $name] start_master x y orient
  if {$start_master ne $master_name} { incr resized }
  if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} { incr moved }
}
dict for {name entry} $start {
  if {[counted [lindex $entry 0]] && ![dict exists $seen $name]} { incr removed }
}
set changed [expr {[llength $added] + $removed + $resized + $moved}]
set allowed [expr {int(floor(0.03 * $base))}]
set flops 0
foreach inst $added {
  if {[[$inst getMaster] isSequential]} { incr flops }
}

set report [open $::env(REPORTS_DIR)/revision_b.rpt w]
foreach line [list \
    "cells of revision A: $base, fill, taps and blocks left out" \
    "cells: [llength $added] added, $removed removed, $resized resized, $moved moved, $flops of the added are registers" \
    [format "changed: %d cells, %.2f%% of revision A's, against %d (3%%)" $changed [expr {100.0 * $changed / $base}] $allowed] \
    "fill: $dropped cells of revision A under new cells, $fill_added new" \
    "drc: $violations violations"] {
  puts $line
  puts $report $line
}
close $report
if {$changed > $allowed} { error "revision B changes $changed cells, over the $allowed allowed" }
if {$flops > 0} { error "revision B adds $flops registers" }
if {$violations > 0} { error "$violations DRC violations in the routed layout" }
