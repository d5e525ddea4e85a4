source $::env(FLOW_DIR)/setup.tcl

read_db $results/2_scan_swap.odb
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr {[$die xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set band [expr {[[[$block findInst u_part0] getBBox] yMin] / double($dbu)}]

# Line buffer SRAMs in the order of the return bytes they store
set ordered {}
foreach sram [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64"] {
  set ports [ports_through_registers [get_pins [get_full_name $sram]/wdata_in*] in]
  set ports [lsearch -all -inline -glob [lmap port $ports {get_full_name $port}] {sret_data*}]
  if {$ports eq {}} { error "[get_full_name $sram] stores no return data" }
  lappend ordered [list [mean_pin_x [get_ports $ports]] $sram]
}
set ordered [lsort -real -index 0 $ordered]
if {[llength $ordered] != 8} { error "expected 8 line buffer SRAMs, found [llength $ordered]" }

# Sector port registers and their port buffers stand at the boundary of the west and centre
# thirds, so that the same cells serve the sector pins in the centre third now and in the west
# third after the pin move, each within about 110 um.
set sector_ports [get_ports {sreq_* sret_*}]
set sector_cells [concat \
  [get_fanout -from [get_ports -filter "direction == input" {sreq_* sret_*}] -endpoints_only -only_cells] \
  [get_fanin -to [get_ports -filter "direction == output" {sreq_* sret_*}] -startpoints_only -only_cells]]
set sector_insts {}
foreach cell $sector_cells {
  if {[get_full_name $cell] eq ""} { continue }
  lappend sector_insts [sta::sta_to_db_inst $cell]
}
foreach port $sector_ports {
  foreach iterm [[[$block findBTerm [get_full_name $port]] getNet] getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} { lappend sector_insts [$iterm getInst] }
  }
}
set sector_insts [lsort -unique $sector_insts]
set sector_area 0.0
foreach inst $sector_insts {
  set master [$inst getMaster]
  set sector_area [expr {$sector_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}
# The fence stops 16 um below the partitions, so that the wires which cross the boundary
# above it (the window bus, partition 0's leader loop and the CAM's side of the tracking) do
# not share its columns with the sector ports' own. Over the full band the fence's upper
# half was the most crowded place of the global route.
set fence_bottom [expr {$core_bottom}]
set fence_top [expr {$band - 16.0}]
set fence_width [expr {$sector_area / (0.5 * ($fence_top - $fence_bottom))}]
set fence_left [expr {round(($width / 3.0 - $fence_width / 2.0) / 0.054) * 0.054}]
set fence_right [expr {round(($width / 3.0 + $fence_width / 2.0) / 0.054) * 0.054}]
set region [odb::dbRegion_create $block sector_ports]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($fence_left * $dbu)}] [expr {round($fence_bottom * $dbu)}] \
  [expr {round($fence_right * $dbu)}] [expr {round($fence_top * $dbu)}]
set group [odb::dbGroup_create $region sector_ports]
foreach inst $sector_insts { $group addInst $inst }
puts [format "sector ports: %d cells, %.0f um2, fence %.1f to %.1f um" \
        [llength $sector_insts] $sector_area $fence_left $fence_right]

# Four facing pairs on the band's floor, two on each side of the fence, so that the line buffer
# is centred on the boundary of the west and centre thirds. The return data then runs from the
# pins to the sector registers and on into the macros beside them, from either pin set, and no
# longer goes back east over its own pins to macros above them. Pins are on the west edge (M4):
# the MY copy faces east, the R0 copy west, across a channel that takes their hold buffers.
# The east pairs stand 12 um off the fence. Over a macro only M6 runs east and west, and the
# return data, the window bus and the tracking logic's wires that cross the boundary need the
# full height of the band there.
set sram_width [expr {[[[ord::get_db] findMaster fakeregfile_64x64] getWidth] / double($dbu)}]
set channel 6.0
set gap 2.0
set crossing 12.0
set pair_width [expr {2 * $sram_width + $channel}]
set row_y [expr {ceil(($core_bottom + 2.16) / 0.048) * 0.048}]
set lefts {}
for {set pair 2} {$pair > 0} {incr pair -1} {
  lappend lefts [expr {floor(($fence_left - $gap - $pair * $pair_width - ($pair - 1) * $gap) / 0.054) * 0.054}]
}
for {set pair 0} {$pair < 2} {incr pair} {
  lappend lefts [expr {ceil(($fence_right + $crossing + $pair * ($pair_width + $gap)) / 0.054) * 0.054}]
}
foreach {west east} $ordered left $lefts {
  place_macro -macro_name [get_full_name [lindex $west 1]] -location [list $left $row_y] -orientation MY -exact
  place_macro -macro_name [get_full_name [lindex $east 1]] \
    -location [list [expr {$left + $sram_width + $channel}] $row_y] -orientation R0 -exact
}
puts [format "line buffer: %.1f to %.1f um" [lindex $lefts 0] [expr {[lindex $lefts end] + $pair_width}]]
set sram_top [expr {$row_y + [[[ord::get_db] findMaster fakeregfile_64x64] getHeight] / double($dbu)}]

# Halos as in the partition: 1 um across, two rows along
set halo_x 1.0
set halo_y 0.54
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}] \
    [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}]
}

# Taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo_x -halo_width_y $halo_y

# Soft blockages keep global placement off the crossing: the band over the fence, the channel
# east of it and the band over the first east pair. Cells placed there, repeaters of the window
# bus most of all, took the tracks that the wires into the fence need.
set east_left [lindex $lefts 2]
set east_right [expr {$east_left + $pair_width}]
set fence_cover [expr {$fence_top + 0.5}]
foreach {x0 y0 x1 y1} [list $fence_left $fence_cover $east_right $band \
                            $fence_right $core_bottom $east_left $fence_cover \
                            $east_left $sram_top $east_right $fence_cover] {
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}

# Anchors for the tracking logic
# Global placement left to itself put the CAM east and the line table west, or the scoreboard
# in the middle of the band, and the wires between them crossed the boundary. A few registers
# are fixed before placement instead: two line registers of every CAM entry west of the fence,
# over the west pairs, and the scoreboard's row gates at the east end. The rest follows them.
set ::occupied [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  dict lappend ::occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

# Nearest free site of a row to a point, searched along the row
proc place_anchor {inst x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set width [[$inst getMaster] getWidth]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] || $x >= [$box xMax]} { continue }
    set site [[$row getSite] getWidth]
    set base [expr {[$box xMin] + round(($x - [$box xMin]) / double($site)) * $site}]
    for {set step 0} {$step < 400} {incr step} {
      foreach at [list [expr {$base + $step * $site}] [expr {$base - $step * $site}]] {
        if {$at < [$box xMin] || $at + $width > [$box xMax]} { continue }
        set free 1
        if {[dict exists $::occupied [$box yMin]]} {
          foreach span [dict get $::occupied [$box yMin]] {
            if {$at < [lindex $span 1] && $at + $width > [lindex $span 0]} { set free 0; break }
          }
        }
        if {$free} {
          $inst setOrient [$row getOrient]
          $inst setLocation $at [$box yMin]
          $inst setPlacementStatus FIRM
          dict lappend ::occupied [$box yMin] [list $at [expr {$at + $width}]]
          return
        }
      }
    }
  }
  error "no free site for [$inst getName] near $x $y"
}

# Instances whose names match a pattern, ordered by the number that the pattern captures
proc numbered_insts {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName] -> number]} { lappend found [list $number $inst] }
  }
  return [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
}

# Groups of instances on an even grid over a box, each group's members side by side
proc place_grid {groups x0 y0 x1 y1 columns} {
  set rows [expr {int(ceil([llength $groups] / double($columns)))}]
  set index 0
  foreach members $groups {
    set x [expr {$x0 + ($index % $columns + 0.5) * ($x1 - $x0) / $columns}]
    set y [expr {$y0 + ($index / $columns + 0.5) * ($y1 - $y0) / $rows}]
    foreach inst $members {
      place_anchor $inst $x $y
      set x [expr {$x + 1.5}]
    }
    incr index
  }
}

set cam_first [numbered_insts {^u_line_table\.u_cam\.g_entry\\\[(\d+)\\\]\.line\\\[10\\\]}]
set cam_second [numbered_insts {^u_line_table\.u_cam\.g_entry\\\[(\d+)\\\]\.line\\\[30\\\]}]
set row_gates [numbered_insts {^u_scoreboard\.g_row\\\[(\d+)\\\]\.u_gate\.u_icg$}]
if {[llength $cam_first] == 0 || [llength $cam_first] != [llength $cam_second] || [llength $row_gates] != 64} {
  error "anchors: [llength $cam_first] and [llength $cam_second] CAM registers, [llength $row_gates] row gates"
}
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set east_end [expr {0.69 * $width}]
place_grid [lmap first $cam_first second $cam_second {list $first $second}] \
  [expr {$core_left + 3.5}] [expr {$sram_top + 0.7}] [expr {$fence_left - 2.0}] [expr {$band - 3.0}] 16
place_grid [lmap gate $row_gates {list $gate}] $east_end 3.0 [expr {$core_right - 7.0}] [expr {$band - 4.0}] 8
puts [format "anchors: %d CAM entries west of %.1f um, %d row gates east of %.1f um" \
        [llength $cam_first] [expr {$fence_left - 2.0}] [llength $row_gates] $east_end]

write_db $results/3_macros.odb
write_def $results/3_macros.def
