# Figures of a stage after the clock tree: area, slack at both corners and the tree's arrivals

proc stage_report {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
  set macro_area 0.0
  set cell_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller] && ![string match DECAP* [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }

  # Clock arrival at the register clock pins of each clock, late at the slow corner and early at
  # the fast one, derates included. SRAM clock pins are reported against the core clock
  # registers' mean.
  set arrivals {}
  foreach clock [all_clocks] {
    if {[get_property $clock sources] eq {}} { continue }
    set late {}
    set early {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {![string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} { continue }
      lappend late [get_property $pin arrival_max_rise]
      lappend early [get_property $pin arrival_min_rise]
    }
    if {$late eq {}} { continue }
    dict set arrivals [get_name $clock] [list [lsort -real $late] [lsort -real $early]]
  }
  set macro_late {}
  foreach pin [get_pins -quiet -hierarchical {*/rclk */wclk}] {
    lappend macro_late [get_property $pin arrival_max_rise]
  }

  set lines {}
  lappend lines [format "%s: %d cells, %.0f um2, utilization %.1f%% of %.0f um2 of core less %.0f um2 of macros" \
    $stage $cells $cell_area [expr {100 * $cell_area / ($core_area - $macro_area)}] $core_area $macro_area]
  foreach name $::corners {
    lappend lines [format "%s: setup wns %.1f ps tns %.1f ps, hold wns %.1f ps tns %.1f ps" $name \
      [worst_slack -max -corner $name] [total_negative_slack -max -corner $name] \
      [worst_slack -min -corner $name] [total_negative_slack -min -corner $name]]
  }
  set scan_controls [get_ports {scan_en scan_mode}]
  unset_case_analysis $scan_controls
  lappend lines [format "scan controls free: hold wns %.1f ps tns %.1f ps" \
    [worst_slack -min] [total_negative_slack -min]]
  set_case_analysis 0 $scan_controls
  set checks {}
  dict for {clock lists} $arrivals {
    lassign $lists late early
    set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
    set skew_slow [expr {[lindex $late end] - [lindex $late 0]}]
    set skew_fast [expr {[lindex $early end] - [lindex $early 0]}]
    lappend lines [format "%s registers: clock arrival %.1f to %.1f ps (mean %.1f), skew %.1f ps late at slow, %.1f ps early at fast" \
      $clock [lindex $late 0] [lindex $late end] $mean $skew_slow $skew_fast]
    lappend checks "$clock skew" $skew_slow $::env(MAX_SKEW) "$clock fast corner skew" $skew_fast $::env(MAX_SKEW) \
      "$clock insertion" [lindex $late end] $::env(MAX_INSERTION)
    if {$clock eq "clk"} { set core_mean $mean }
  }
  if {$macro_late ne {}} {
    set mean $core_mean
    set macro_late [lsort -real $macro_late]
    lappend lines [format "SRAM clock pins: %.1f to %.1f ps from the registers' mean" \
      [expr {[lindex $macro_late 0] - $mean}] [expr {[lindex $macro_late end] - $mean}]]
  }

  set report [open $::env(REPORTS_DIR)/$stage.rpt w]
  foreach line $lines {
    puts $line
    puts $report $line
  }
  close $report
  report_checks -path_delay max -group_path_count 20 -format end > $::env(REPORTS_DIR)/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 20 -format end > $::env(REPORTS_DIR)/${stage}_hold.rpt
  report_checks -path_delay max -fields {slew cap input_pins fanout} -digits 1 > $::env(REPORTS_DIR)/${stage}_paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/${stage}_limits.rpt

  # The tree must stay within the skew and insertion targets through every repair.
  foreach {figure value limit} $checks {
    if {$value > $limit} { error [format "%s: clock %s %.1f ps is over %s ps" $stage $figure $value $limit] }
  }
}
