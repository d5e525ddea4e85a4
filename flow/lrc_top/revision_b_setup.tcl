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

# Revision A's hold cells on the sector return paths, sized down where the move left hold to
# spare. The pins' new wires add delay at every corner, so a path whose setup falls short of the
# target may give up padding that A needed. Each cell of A on such a path may take a buffer or
# hold cell no wider than its own, in its own place, if the path's hold at the fast corner stays
# at the guard or above; the size that gains the most setup is kept. No cell moves or goes.
# Returns the resized cells' names.
proc size_return_padding {start_cells target guard} {
  set start [dict create]
  set cells [open $start_cells]
  while {[gets $cells line] >= 0} { dict set start [lindex $line 0] 1 }
  close $cells
  set db [ord::get_db]
  set masters {}
  foreach name {HB1xp67 HB2xp67 HB3xp67 HB4xp67 BUFx2 BUFx3} {
    lappend masters [$db findMaster ${name}_ASAP7_75t_L]
  }
  set resized {}
  foreach port [get_ports {sret_valid sret_tag[*] sret_sectors[*] sret_data[*]}] {
    set path [lindex [find_timing_paths -from $port -path_delay max -corner slow] 0]
    if {$path eq "" || [get_property $path slack] >= $target} { continue }
    set end [get_property $path endpoint]
    set insts {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} { continue }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {![dict exists $start [$inst getName]]} { continue }
      if {[lsearch -exact $masters [$inst getMaster]] < 0} { continue }
      lappend insts $inst
    }
    foreach inst $insts {
      set own [$inst getMaster]
      set best $own
      set best_setup [setup_at $end]
      foreach master $masters {
        if {$master eq $own || [$master getWidth] > [$own getWidth]} { continue }
        replace_cell [$inst getName] [$master getName]
        set setup [setup_at $end]
        if {[hold_at $end] >= $guard && $setup > $best_setup + 0.05} {
          set best $master
          set best_setup $setup
        }
      }
      replace_cell [$inst getName] [$best getName]
      if {$best ne $own} {
        lappend resized [list [$inst getName] [$own getName] [$best getName]]
      }
      if {$best_setup >= $target} { break }
    }
  }
  return $resized
}

proc setup_at {pin} {
  get_property [lindex [find_timing_paths -to $pin -path_delay max -corner slow] 0] slack
}

proc hold_at {pin} {
  get_property [lindex [find_timing_paths -to $pin -path_delay min -corner fast] 0] slack
}
