# Libraries, parasitics and helpers shared by every stage

set platform $::env(PLATFORM_DIR)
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
