# Flat timing of a level with its partitions, and its clock tree, for one mode and one corner

set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set process [dict get {slow SS fast FF} $corner]

# Cell and macro libraries of the corner, as the flow reads them. The macros have one view.
proc read_libraries {} {
  foreach vt {LVT SLVT} {
    foreach family {AO INVBUF OA SIMPLE SEQ} {
      foreach lib [glob $::platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${::process}_nldm_2*.lib*] {
        read_liberty $lib
      }
    }
  }
  read_liberty $::platform/lib/NLDM/fakeregfile_32x46.lib
  read_liberty $::platform/lib/NLDM/fakeregfile_64x64.lib
}

# Netlist and estimated parasitics of the unrouted top, when this script is started for them alone
if {[info exists ::env(ESTIMATE_SPEF)]} {
  read_libraries
  read_liberty [string map [list %CORNER% $corner] $::env(PART_VIEW)]
  read_db $::env(TOP_ODB)
  source $platform/setRC.tcl
  if {[catch {estimate_parasitics -global_routing -spef_file $::env(ESTIMATE_SPEF)}]} {
    estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
    puts "estimate: from the placement"
  } else {
    puts "estimate: from the global routes"
  }
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical [$master getName] }
    }
  }
  write_verilog -remove_cells $physical $::env(ESTIMATE_NETLIST)
  exit
}

set started [clock milliseconds]
set design $::env(DESIGN_NAME)
set mode $::env(MODE)
set report_file $::env(REPORT_FILE)
set estimate [expr {[info exists ::env(NO_TOP_SPEF)] && $::env(NO_TOP_SPEF) eq "1"}]
set top_tree [expr {!$estimate || ([info exists ::env(TOP_CLOCK_TREE)] && $::env(TOP_CLOCK_TREE) eq "1")}]
set side [expr {$corner eq "slow" ? "max" : "min"}]
set max_skew 100.0
set max_insertion 595.0
set lines {}
set failures {}

proc note {line} {
  lappend ::lines $line
  puts $line
}

proc fail {reason} {
  lappend ::failures $reason
  note "FAIL: $reason"
}

# Report, verdict and exit status
proc finish {figures} {
  set seconds [expr {([clock milliseconds] - $::started) / 1000.0}]
  if {$::estimate} {
    lappend ::failures "the top's parasitics are estimated, not extracted"
  }
  set verdict [expr {[llength $::failures] ? "FAIL" : "PASS"}]
  set detail [join [concat [list "mode $::mode" "corner $::corner"] $figures [list [format "%.0f s" $seconds]]] ", "]
  if {[llength $::failures]} {
    append detail "; [join $::failures {; }]"
  }
  note "flat_timing: $verdict ($detail)"
  set report [open $::report_file w]
  puts $report [join $::lines "\n"]
  close $report
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# Steps that must run
proc attempt {what script} {
  if {[catch {uplevel 1 $script} message]} {
    fail "$what: [string trim $message]"
    finish {}
  }
}

proc require_file {path} {
  if {![file readable $path]} {
    fail "missing file $path"
    finish {}
  }
}

# Partition instance that holds a pin, or the top
proc level_of {name} {
  set level [lindex [split $name /] 0]
  return [expr {$level in $::partition_names ? $level : "top"}]
}

# Spread of clock arrivals over some pins, in ps
proc spread {pins} {
  set times [lsort -real [lmap pin $pins { get_property $pin arrival_${::side}_rise }]]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [lindex $times 0] $mean [lindex $times end]]
}

note "Flat timing of $design, mode $mode, corner $corner ($process)"
if {$estimate} {
  note "ESTIMATE, NOT SIGN-OFF: the top's wires are estimated, not extracted."
}

# Inputs
set part_netlist $::env(PART_NETLIST)
set part_spef $::env(PART_SPEF)
set sdc $::env(SDC_FILE)
set inputs [list $part_netlist $part_spef $sdc]
if {$design ne "lrc_part" && $estimate} {
  lappend inputs $::env(TOP_ODB) [string map [list %CORNER% $corner] $::env(PART_VIEW)]
} elseif {$design ne "lrc_part"} {
  set top_netlist $::env(TOP_NETLIST)
  set top_spef $::env(TOP_SPEF)
  lappend inputs $top_netlist $top_spef
}
foreach path $inputs {
  require_file $path
}

# Unrouted top: its netlist and wires come from its database in a session of their own, since
# this one reads no layout.
if {$design ne "lrc_part" && $estimate} {
  set top_netlist [file rootname $report_file]_top.v
  set top_spef [file rootname $report_file]_top.spef
  file delete -force $top_netlist $top_spef
  attempt "estimate of the top's parasitics" {
    exec env ESTIMATE_SPEF=$top_spef ESTIMATE_NETLIST=$top_netlist [info nameofexecutable] \
      -threads 1 -no_init -no_splash -exit [info script] > [file rootname $report_file]_top.log 2>@1
  }
  require_file $top_netlist
  require_file $top_spef
  set log [open [file rootname $report_file]_top.log]
  set basis "by an unknown method"
  regexp -line {^estimate: (.*)$} [read $log] -> basis
  close $log
  note "top: $::env(TOP_ODB), [expr {$top_tree ? {with} : {without}}] its clock tree, wires estimated $basis"
}

# Netlists, linked flat. A cell that no library holds stops the link.
attempt "libraries" { read_libraries }
if {$design ne "lrc_part"} {
  attempt "top netlist" { read_verilog $top_netlist }
}
attempt "partition netlist" { read_verilog $part_netlist }
if {![link_design -no_black_boxes $design]} {
  fail "$design does not link: a cell or module is in no library or netlist"
  finish {}
}
set partitions [get_cells -quiet -filter "ref_name == lrc_part" *]
set partition_names [lmap partition $partitions { get_full_name $partition }]
set top_cells [expr {[llength [get_cells -quiet *]] - [llength $partitions]}]
note [format "netlist: %d cells, %d of them at the top and the rest in %d partitions" \
  [sta::network_leaf_instance_count] $top_cells [llength $partitions]]
if {$design ne "lrc_part" && [llength $partitions] == 0} {
  fail "$design holds no lrc_part instance"
  finish {}
}

# Parasitics, the partition's once for each instance
if {$design eq "lrc_part"} {
  attempt "parasitics $part_spef" { read_spef $part_spef }
  note "parasitics: $part_spef"
} else {
  attempt "parasitics $top_spef" { read_spef $top_spef }
  note "parasitics: $top_spef"
  foreach partition $partitions {
    attempt "parasitics $part_spef" { read_spef -path [get_full_name $partition] $part_spef }
    note "parasitics: $part_spef for [get_full_name $partition]"
  }
}

# Every driver with a load must have parasitics. Unused outputs of the SRAMs and idle ties drive
# no wire and have none.
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "the parasitic annotation report cannot be read"
  finish {}
}
set open {}
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} { continue }
  set driver [sta::find_pin $name]
  if {$driver in {{} NULL}} { set driver [get_ports -quiet $name] }
  if {$driver in {{} NULL}} { continue }
  set cell [get_cells -quiet -of_objects $driver]
  foreach pin [get_fanout -from $driver -pin_levels 1] {
    if {[get_cells -quiet -of_objects $pin] ne $cell} {
      lappend open $name
      break
    }
  }
}
note [format "annotation: %d drivers without parasitics, %d of them with loads, %d with parasitics in part" \
  $unannotated [llength $open] $partial]
if {[llength $open] > 0} {
  set counts {}
  foreach name $open {
    dict incr counts [level_of $name]
  }
  fail "drivers with loads but no parasitics: [join [lmap {level count} $counts {list $level $count}] {, }]"
}
if {$partial > 0} {
  fail "$partial drivers with parasitics in part"
}

# Constraints of the mode, with the clock tree built. Without a tree at the top, setup and hold
# are taken with ideal clocks.
set ::clock_tree_built $top_tree
attempt "constraints $sdc" { read_sdc $sdc }
note "constraints: $sdc"

# Setup and hold. Port budgets count from the mean clock arrival of every register that the SDC
# sees, which flat includes the partitions' earlier ones, so paths at the ports read differently
# here than in the top's own sign-off, which judges them. Flat timing judges the paths between
# registers and macros, and reports the rest.
set figures {}
set sequential [all_registers]
foreach {check path_side} {setup max hold min} {
  set worst [worst_slack -$path_side]
  set total [total_negative_slack -$path_side]
  set violations [sta::endpoint_violation_count $path_side]
  note [format "%s, every endpoint: worst slack %.1f ps, total negative slack %.1f ps, %d violating endpoints of %d" \
    $check $worst $total $violations [sta::endpoint_count]]
  set internal [find_timing_paths -from $sequential -to $sequential -path_delay $path_side \
    -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0]
  set first [lindex [find_timing_paths -from $sequential -to $sequential -path_delay $path_side -sort_by_slack] 0]
  if {$first eq ""} {
    fail "no $check path between registers"
    continue
  }
  set worst [get_property $first slack]
  note [format "%s, between registers: worst slack %.1f ps, %d violating endpoints" \
    $check $worst [llength $internal]]
  lappend figures [format "%s %.1f ps" $check $worst]
  if {$worst < 0} {
    fail [format "%s misses by %.1f ps between registers, %d violating endpoints" $check [expr {-$worst}] \
      [llength $internal]]
  }
  sta::with_output_to_variable path {
    report_checks -from $sequential -to $sequential -path_delay $path_side -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1
  }
  dict set paths $check $path
}

# Clock arrival at every register clock pin of every level, late at the slow corner and early at
# the fast one. The skew target is judged over the registers. SRAM clock pins are hung early
# on purpose, for their hold time, so their spread against the registers is only reported.
# Without a tree at the top the arrivals are only shown.
if {!$top_tree} {
  set_propagated_clock [all_clocks]
  note "clocks: propagated through the top's unbuffered clock nets, not judged"
}

proc limit {clock figure value bound} {
  if {$::top_tree && $value > $bound} {
    fail [format "clock %s %s %.1f ps is over %.0f ps" $clock $figure $value $bound]
  }
}

set memory_pins {}
foreach memory [get_cells -quiet -hierarchical -filter "is_memory == 1" *] {
  foreach pin [get_pins -of_objects $memory] {
    if {[sta::is_clock $pin]} { lappend memory_pins $pin }
  }
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set registers {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {![get_property [get_cells -of_objects $pin] is_memory]} { lappend registers $pin }
  }
  if {$registers eq {}} {
    fail "clock $name reaches no register"
    continue
  }
  lassign [spread $registers] first mean last
  set skew [expr {$last - $first}]
  note [format "clock %s: %d registers, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps" \
    $name [llength $registers] $first $last $mean $skew]
  if {$top_tree} {
    lappend figures [format "%s skew %.1f ps insertion %.1f ps" $name $skew $last]
  }

  # By level, to show where the spread comes from
  if {[llength $partitions] > 0} {
    set levels {}
    foreach pin $registers {
      dict lappend levels [level_of [get_full_name $pin]] $pin
    }
    foreach level [lsort [dict keys $levels]] {
      lassign [spread [dict get $levels $level]] level_first level_mean level_last
      note [format "  %s: %d registers, %.1f to %.1f ps (mean %.1f)" \
        $level [llength [dict get $levels $level]] $level_first $level_last $level_mean]
    }
  }
  limit $name skew $skew $max_skew
  limit $name insertion $last $max_insertion

  set own {}
  foreach pin $memory_pins {
    if {$name in [lmap found [get_property $pin clocks] { get_name $found }]} { lappend own $pin }
  }
  if {$own eq {}} { continue }
  lassign [spread $own] memory_first memory_mean memory_last
  set overall [expr {max($last, $memory_last) - min($first, $memory_first)}]
  note [format "clock %s: %d SRAM clock pins, %.1f to %.1f ps, skew with the registers %.1f ps" \
    $name [llength $own] $memory_first $memory_last $overall]
  limit $name "insertion at the SRAMs" $memory_last $max_insertion
}

foreach {check path_side} {setup max hold min} {
  note ""
  note "Worst $check path"
  note [string trim [dict get $paths $check]]
}

finish $figures
