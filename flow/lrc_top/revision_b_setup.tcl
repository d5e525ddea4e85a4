# Procedures of revision B's stages

# Worst slack at the sector and writeback ports, setup at the slow corner and hold at the fast one
proc port_slacks {file} {
  set groups [list \
    "sret_* inputs" [get_ports {sret_valid sret_tag[*] sret_sectors[*] sret_data[*]}] from \
    "sreq_credit input" [get_ports sreq_credit] from \
    "sreq_* outputs" [get_ports {sreq_valid sreq_addr[*] sreq_sectors[*] sreq_tag[*]}] to \
    "wb_* outputs" [get_ports {wb_valid wb_tag[*] wb_data[*] wb_fault[*]}] to]
  set lines {}
  foreach {label ports side} $groups {
    set setup [lindex [find_timing_paths -$side $ports -path_delay max -corner slow] 0]
    set hold [lindex [find_timing_paths -$side $ports -path_delay min -corner fast] 0]
    lappend lines [format "%-18s setup %7.1f ps (slow), hold %7.1f ps (fast)" $label \
      [get_property $setup slack] [get_property $hold slack]]
  }
  set report [open $file w]
  foreach line $lines {
    puts $line
    puts $report $line
  }
  close $report
  report_checks -path_delay max -corner slow -from [get_ports sret_*] -group_path_count 5 \
    -fields {slew cap fanout} -digits 1 > [file rootname $file]_sret.rpt
}

# Holds every cell of revision A in place and marks it dont_touch, and the clock nets with them,
# so that a repair can only add cells, and none in the clock tree. Returns what it changed, for
# release_design, which restores the marks and placement that the design had.
proc hold_design {start_cells} {
  set block [ord::get_db_block]
  set start [dict create]
  set cells [open $start_cells]
  while {[gets $cells line] >= 0} {
    dict set start [lindex $line 0] 1
  }
  close $cells

  set insts {}
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]]} { continue }
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend insts $inst
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} { continue }
    $net setDoNotTouch 1
    lappend nets $net
  }
  return [list $insts $locked $nets]
}

proc release_design {held} {
  lassign $held insts locked nets
  foreach inst $insts { $inst setDoNotTouch 0 }
  foreach inst $locked { $inst setPlacementStatus PLACED }
  foreach net $nets { $net setDoNotTouch 0 }
}
