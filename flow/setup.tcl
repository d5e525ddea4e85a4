# Libraries, parasitics and procedures that every stage uses

set platform $::env(PLATFORM_DIR)
set ::revision_b_budgets [expr {[info exists ::env(REVISION_B_BUDGETS)] && $::env(REVISION_B_BUDGETS)}]
set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set_thread_count $::env(NUM_CORES)

# Technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_32x46.lef
read_lef $platform/lef/fakeregfile_64x64.lef
if {[info exists ::env(ADDITIONAL_LEFS)]} {
  foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
}

# Corners: slow for setup, fast for hold and typical for the views. The macros have a single
# view, which serves at each corner. ADDITIONAL_LIBS may name a corner's file as NAME_%CORNER%.lib.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]
set processes {slow SS typical TT fast FF}
define_corners {*}$corners
foreach corner $corners {
  set process [dict get $processes $corner]
  foreach vt {LVT SLVT} {
    foreach family {AO INVBUF OA SIMPLE SEQ} {
      foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${process}_nldm_2*.lib*] {
        read_liberty -corner $corner $lib
      }
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_32x46.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_64x64.lib
  if {[info exists ::env(ADDITIONAL_LIBS)]} {
    foreach lib $::env(ADDITIONAL_LIBS) {
      read_liberty -corner $corner [string map [list %CORNER% $corner] $lib]
    }
  }
}
source $platform/liberty_suppressions.tcl

# The xp cells have poor pin access, DFFHQx4 has no scan twin and SLVT is left to synthesis.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* *_ASAP7_75t_SL}

# Parasitics
source $platform/setRC.tcl

# Settings of the router's own, if the tools give any, for a design just linked, and its repair
# of a routed layout on extracted parasitics, where it has one
proc design_settings {} {}
proc routed_repair {hold_margin slew_margin {setup_margin 0}} { error "the router gives no repair of a routed layout" }
if {[info exists ::env(LAYOUT_HOOK)]} { source $::env(LAYOUT_HOOK) }

# Scan twin of a plain flop: DFFHQNxN becomes SDFHxN, and DFFHQx4 SDFHx4 behind an inverter.
proc scan_twin {master} {
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $master -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  if {[regexp {^DFFHQx4_ASAP7_75t_(.*)$} $master -> vt]} {
    return SDFHx4_ASAP7_75t_$vt
  }
  return ""
}

# Pins spread evenly over a stretch of one edge, each centred on a track of its layer
proc place_edge_pins {ports edge from to layer_name depth} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set die [$block getDieArea]
  set width [expr {[$layer getWidth] / double($dbu)}]
  if {$edge in {north south}} {
    set origin [expr {[lindex [$grid getGridPatternX 0] 0] / double($dbu)}]
    set pitch [expr {[lindex [$grid getGridPatternX 0] 2] / double($dbu)}]
    set size [list $width $depth]
  } else {
    set origin [expr {[lindex [$grid getGridPatternY 0] 0] / double($dbu)}]
    set pitch [expr {[lindex [$grid getGridPatternY 0] 2] / double($dbu)}]
    set size [list $depth $width]
  }
  set count [llength $ports]
  if {$count == 0} { return }
  set step [expr {($to - $from) / double($count)}]
  if {$step < 2 * $pitch} {
    error "[llength $ports] pins do not fit between $from and $to on the $edge edge"
  }
  set index 0
  foreach port $ports {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {$origin + round(($along - $origin) / $pitch) * $pitch}]
    switch $edge {
      north { set location [list $along [expr {[$die yMax] / double($dbu) - $depth / 2.0}]] }
      south { set location [list $along [expr {[$die yMin] / double($dbu) + $depth / 2.0}]] }
      east  { set location [list [expr {[$die xMax] / double($dbu) - $depth / 2.0}] $along] }
      west  { set location [list [expr {[$die xMin] / double($dbu) + $depth / 2.0}] $along] }
    }
    place_pin -pin_name $port -layer $layer_name -location $location -pin_size $size
    incr index
  }
}

# Bits of a bus, lowest first, or the scalar port itself
proc bus_bits {name} {
  set block [ord::get_db_block]
  if {[$block findBTerm $name] ne "NULL"} { return [list $name] }
  set bits {}
  for {set i 0} {[$block findBTerm "$name\[$i\]"] ne "NULL"} {incr i} {
    lappend bits "$name\[$i\]"
  }
  if {$bits eq {}} { error "no port $name" }
  return $bits
}

# Mean x in microns of the placed pins of some ports
proc mean_pin_x {ports} {
  set block [ord::get_db_block]
  set sum 0.0
  foreach port $ports {
    set box [lindex [[lindex [[$block findBTerm [get_full_name $port]] getBPins] 0] getBoxes] 0]
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
  }
  return [expr {$sum / [llength $ports] / [$block getDbUnitsPerMicron]}]
}

# Ports that some pins reach, or are reached from, through up to three register stages
proc ports_through_registers {pins direction} {
  for {set stage 0} {$stage < 3} {incr stage} {
    if {$direction eq "out"} {
      set ends [get_fanout -from $pins -endpoints_only]
    } else {
      set ends [get_fanin -to $pins -startpoints_only]
    }
    set ports [get_ports -quiet [lmap pin $ends {get_full_name $pin}]]
    if {[llength $ports] > 0} { return $ports }
    set cells [get_cells -quiet -of_objects [get_pins -quiet $ends]]
    set pins [get_pins -quiet -of_objects $cells -filter "direction == [expr {$direction eq {out} ? {output} : {input}}]"]
  }
  return {}
}

# Constraints from the clock tree on. Setup is repaired as sign-off times the functional mode,
# with scan_en and scan_mode at 0; hold repair lets them free, so that the shift paths get their
# hold buffers too. The controls are constants in both of sign-off's modes, so their own paths
# never need hold buffers.
proc read_constraints {} {
  set ::scan_free 1
  read_sdc $::env(SDC_FILE)
  set controls [get_ports {scan_en scan_mode}]
  set_false_path -hold -from $controls
  set_case_analysis 0 $controls
  return $controls
}

# Hold repair with the scan controls free. The hold cells are xp cells too, but they pad a path
# with half as many cells as buffers do, so they are let in for this repair alone; anywhere else
# the repair and the port buffers would take them for buffers.
proc repair_hold {controls} {
  set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
  unset_case_analysis $controls
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  set_dont_use $hold_cells
  set_case_analysis 0 $controls
}

# Reads an SDC and fails if one of its object patterns, or a clock that a port delay names, matches
# nothing, which the timer only warns about. The queries are watched while the file is read;
# those with -quiet or -of_objects may be empty on purpose and are left alone.
proc check_sdc_matches {sdc} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  set delays {set_input_delay set_output_delay}
  set ::sdc_patterns 0
  set ::sdc_misses {}
  foreach command [concat $queries $delays] {
    rename ::$command ::unwatched_$command
  }
  foreach command $queries {
    proc ::$command {args} [format {
      set found [::unwatched_%1$s {*}$args]
      if {"-quiet" ni $args && "-of_objects" ni $args} {
        incr ::sdc_patterns
        if {$found eq {}} { lappend ::sdc_misses "%1$s [lindex $args end]" }
      }
      return $found
    } $command]
  }
  foreach command $delays {
    proc ::$command {args} [format {
      set at [lsearch -exact $args -clock]
      if {$at >= 0 && ![sta::is_object [lindex $args $at+1]]} {
        incr ::sdc_patterns
        if {[::unwatched_get_clocks -quiet [lindex $args $at+1]] eq {}} {
          lappend ::sdc_misses "%1$s -clock [lindex $args $at+1]"
        }
      }
      return [::unwatched_%1$s {*}$args]
    } $command]
  }
  try {
    read_sdc $sdc
  } finally {
    foreach command [concat $queries $delays] {
      rename ::$command {}
      rename ::unwatched_$command ::$command
    }
  }
  puts "sdc: [llength $::sdc_misses] of $::sdc_patterns patterns in [file tail $sdc] match nothing"
  if {[llength $::sdc_misses] > 0} {
    error "[file tail $sdc] has patterns that match nothing: [join [lrange $::sdc_misses 0 9] {; }]"
  }
}

# Unconstrained endpoints in the view of the constraints read last. check_setup also lists an
# endpoint that only a set_max_delay from a port without input delay bounds (the first stage of
# the top's reset synchronizers), and the timer does time that path, so an endpoint counts only
# where the timer finds no constrained path to it.
proc check_endpoints {} {
  sta::with_output_to_variable report {
    set clean [check_setup -unconstrained_endpoints -verbose]
  }
  set listed {}
  foreach line [split $report "\n"] {
    if {[regexp {^\s+(\S+)\s*$} $line -> name]} { lappend listed $name }
  }
  if {![regexp {There (?:are|is) (\d+) unconstrained endpoint} $report -> count]} {
    set count 0
  }
  if {$clean != ($count == 0) || $count != [llength $listed]} {
    error "check_setup returned $clean with a report that cannot be read: [string range $report 0 400]"
  }
  set open {}
  foreach name $listed {
    set pin [sta::find_pin $name]
    if {$pin in {{} NULL}} { set pin [get_ports -quiet $name] }
    set timed 0
    if {$pin ni {{} NULL}} {
      foreach end [find_timing_paths -to $pin -path_delay max] {
        if {![$end is_unconstrained]} { set timed 1 }
      }
    }
    if {!$timed} { lappend open $name }
  }
  puts [format "endpoints: %d of %d unconstrained (%d timed through a path delay alone)" \
    [llength $open] [sta::endpoint_count] [expr {$count - [llength $open]}]]
  if {[llength $open] > 0} {
    error "unconstrained endpoints: [join [lrange $open 0 9] {, }]"
  }
}

# Every macro placed inside the core, on the manufacturing grid and clear of every other instance.
# The ASAP7 grid is one database unit, so there the grid test cannot fail.
proc check_macros {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
  set core [$block getCoreArea]
  set macros {}
  set boxes {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    lappend macros $inst
    set name [$inst getName]
    if {[$inst getPlacementStatus] in {NONE UNPLACED SUGGESTED}} {
      lappend faults "$name is not placed"
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name is outside the core"
    }
    foreach edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      if {$edge % $grid != 0} {
        lappend faults "$name is off the manufacturing grid"
        break
      }
    }
    lappend boxes [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # Overlaps, each pair once
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED SUGGESTED}} { continue }
    set box [$inst getBBox]
    foreach macro $boxes {
      lassign $macro other x0 y0 x1 y1
      if {$other eq $inst || [$box xMin] >= $x1 || [$box xMax] <= $x0 ||
          [$box yMin] >= $y1 || [$box yMax] <= $y0} {
        continue
      }
      set fault [join [lsort [list [$inst getName] [$other getName]]] " overlaps "]
      if {$fault ni $faults} { lappend faults $fault }
    }
  }
  puts "macros: [llength $faults] faults in [llength $macros] macros"
  if {[llength $faults] > 0} {
    error "illegal macro placement: [join [lrange $faults 0 9] {; }]"
  }
}

# Every supply pin of every instance, taps and macros included, on a net of its own kind
proc check_supply_pins {} {
  set open {}
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set kinds {}
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} { continue }
      lappend kinds $kind
      incr count
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
    if {"POWER" ni $kinds || "GROUND" ni $kinds} {
      lappend open "[$inst getName] ([[$inst getMaster] getName] has no power or no ground pin)"
    }
  }
  puts "supply: [llength $open] faults in $count pins"
  if {[llength $open] > 0} {
    error "supply pins off VDD and VSS: [join [lrange $open 0 9] {, }]"
  }
}
