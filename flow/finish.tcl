source $::env(FLOW_DIR)/setup.tcl

read_db $results/9_drt.odb

set ::clock_tree_built 1
read_constraints

# Fill every gap in the rows. Decap cells are left out, since after routing they can break the
# spacing to wires on M1.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Every site of every row must now hold a cell.
set block [ord::get_db_block]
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

# Final checks on the routed layout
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

# The kit has one set of extraction rules. Its parasitics are read for each corner, since a
# single read left the fast corner's hold off by a few picoseconds.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
foreach corner $corners {
  read_spef -corner $corner $results/final.spef
}

source $::env(FLOW_DIR)/report.tcl
stage_report final
set report [open $::env(REPORTS_DIR)/final.rpt a]
puts $report "drc: $violations violations"
close $report
if {$violations > 0} { error "$violations DRC violations in the routed layout" }
