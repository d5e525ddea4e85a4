source $::env(FLOW_DIR)/setup.tcl

read_db $results/6_place.odb

set scan_controls [read_constraints]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The platform prices clock wire at 51 ohm/um, nearly three times M5's, on which the tree's
# trunks run, so the tree is estimated as M5.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# SRAM clock pins leave the clock net while the tree is built. Given to the tree builder, they
# get a macro tree of their own, clocked far from the registers, and each costs hold buffers.
# Only pins on the free-running clock can be moved to a leaf of the register tree.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match fakeregfile* [[$inst getMaster] getName]]} { continue }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    if {[llength [[$iterm getNet] getBTerms]] == 0} { error "[$inst getName]/$pin is not on the clock port's net" }
    lappend sram_clocks $iterm
    $iterm disconnect
  }
}

clock_tree_synthesis

# Inverters and clock gates between a clock net and the clock port
proc clock_path {net} {
  set inverters 0
  set gated 0
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return {} }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
      set net [[$cell findITerm CLK] getNet]
      continue
    }
    if {[string match INV* $master]} { incr inverters }
    set input [$cell findITerm A]
    if {$input eq "NULL"} { return {} }
    set net [$input getNet]
  }
  return [list $inverters $gated]
}

# Leaf nets of the free-running tree: nets at register clock pins with no clock gate and an
# even number of inverters between them and the clock port
set leaves {}
set seen [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} { continue }
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $seen $net] || [$net getFirstOutput] eq "NULL"} { continue }
  dict set seen $net 1
  set path [clock_path $net]
  if {$path eq {} || [lindex $path 1] || [lindex $path 0] % 2} { continue }
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne "CLK"} { continue }
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  lappend leaves [list $net [expr {$x / $count}] [expr {$y / $count}]]
}
if {$leaves eq {}} { error "the clock tree has no free-running leaf net" }

# Each SRAM gets a clock buffer of its own, driven from two levels above the leaf whose registers
# stand nearest to it, so that it is clocked a little ahead of them and its 50 ps of hold time
# takes fewer hold buffers. Hung straight on a leaf, its two clock pins (25 fF each) slowed that
# leaf's registers by up to 70 ps.
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
# The SRAM clock buffers draw more than any cell around them, and beside the SRAMs the rows are
# short and fed by one strap on thin rails: the IR drop at such a buffer was 0.8%, and still 0.7%
# with the buffer moved 2 um off its SRAM. Each buffer goes onto the nearest long VDD strap at a
# point at least 3 um clear of every macro and its halo.
proc strap_point {block x y} {
  set clear 3000
  set keep_out {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set grow [expr {$halo eq "NULL" ? 0 : max([$halo xMin], [$halo yMin])}]
    lappend keep_out [list [expr {[$box xMin] - $grow - $clear}] [expr {[$box yMin] - $grow - $clear / 2}] \
                           [expr {[$box xMax] + $grow + $clear}] [expr {[$box yMax] + $grow + $clear / 2}]]
  }
  set core [$block getCoreArea]
  set best [list $x $y]
  set best_cost 1e30
  foreach swire [[$block findNet VDD] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M5"} { continue }
      if {[$sbox yMax] - [$sbox yMin] < 40000} { continue }
      set strap_x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      for {set step 0} {$step < 80} {incr step} {
        foreach candidate_y [list [expr {$y + $step * 270}] [expr {$y - $step * 270}]] {
          if {$candidate_y < [$sbox yMin] || $candidate_y > [$sbox yMax]} { continue }
          if {$candidate_y < [$core yMin] + 1000 || $candidate_y > [$core yMax] - 1000} { continue }
          set free 1
          foreach box $keep_out {
            lassign $box left bottom right top
            if {$strap_x > $left && $strap_x < $right && $candidate_y > $bottom && $candidate_y < $top} {
              set free 0
              break
            }
          }
          if {!$free} { continue }
          set cost [expr {abs($strap_x - $x) + abs($candidate_y - $y)}]
          if {$cost < $best_cost} {
            set best [list $strap_x $candidate_y]
            set best_cost $cost
          }
          break
        }
        if {$best_cost < 1e30 && $step * 270 > $best_cost} { break }
      }
    }
  }
  return $best
}

foreach {rclk wclk} $sram_clocks {
  set sram [$rclk getInst]
  set box [$rclk getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set trunk $best
  for {set level 0} {$level < 2 && [llength [$trunk getBTerms]] == 0} {incr level} {
    set trunk [[[[$trunk getFirstOutput] getInst] findITerm A] getNet]
  }
  lassign [strap_point $block $pin_x $pin_y] pin_x pin_y
  set name "[string map {. _} [$sram getName]]_clock"
  set sram_buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
  set sram_net [odb::dbNet_create $block $name]
  $sram_net setSigType CLOCK
  [$sram_buffer findITerm A] connect $trunk
  [$sram_buffer findITerm Y] connect $sram_net
  $rclk connect $sram_net
  $wclk connect $sram_net
  $sram_buffer setLocation $pin_x $pin_y
  $sram_buffer setPlacementStatus PLACED
  puts [format "%s: clock buffer on %s, beside leaf %s %.1f um away" [$sram getName] [$trunk getName] \
          [$best getName] [expr {$best_distance / double($dbu)}]]
}

# Tree buffers that the builder put beside a macro stand on the same short rows. One in the
# channel between two assembly SRAMs, 1.7 um of thin rail from its strap, read 0.59% of drop
# against the partition's 0.5%, so these go onto a strap as well.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[$box xMin] - 4000}] [expr {[$box yMin] - 2000}] \
                            [expr {[$box xMax] + 4000}] [expr {[$box yMax] + 2000}]]
}
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} { continue }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set beside 0
  foreach macro $macro_boxes {
    lassign $macro left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} { set beside 1; break }
  }
  if {!$beside} { continue }
  lassign [strap_point $block $x $y] x y
  $inst setLocation $x $y
  incr moved
}
puts "tree buffers beside macros moved onto straps: $moved"
source $::env(FLOW_DIR)/scan_order.tcl
detailed_placement

# Port budgets now count from the tree's mean arrival, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# The tree balances each partition's clock pin by the insertion delay of its timing view, but
# flat timing found one copy's registers 40 to 55 ps ahead of the top's, for 114 ps of skew over
# both levels. A partition whose registers would run more than 10 ps ahead of the top's mean
# gets buffers in front of its clock pin, one at a time, until they no longer do. The
# partition's own mean arrival comes from its final report.
if {[info exists ::env(PART_REPORT)]} {
  set part_report [open $::env(PART_REPORT)]
  if {![regexp {clk registers: clock arrival \S+ to \S+ ps \(mean ([0-9.]+)\)} [read $part_report] -> part_latency]} {
    error "no mean clock arrival in $::env(PART_REPORT)"
  }
  close $part_report
  set top_arrivals {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend top_arrivals [get_property $pin arrival_max_rise]
    }
  }
  set top_mean [expr {[tcl::mathop::+ {*}$top_arrivals] / [llength $top_arrivals]}]
  set delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lrc_part"} { continue }
    set name [$inst getName]
    set clock_pin [$inst findITerm clk]
    for {set added 0} {$added < 8} {incr added} {
      set arrival [expr {[get_property [get_pins $name/clk] arrival_max_rise] + $part_latency}]
      if {$arrival > $top_mean - 10.0} { break }
      set feed [$clock_pin getNet]
      set delayed [odb::dbNet_create $block "${name}_clock_delay$added"]
      $delayed setSigType CLOCK
      set buffer [odb::dbInst_create $block $delay_master "${name}_clock_delay${added}_buffer"]
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $delayed
      $clock_pin disconnect
      $clock_pin connect $delayed
      set box [$clock_pin getBBox]
      $buffer setLocation [$box xMin] [expr {[$box yMin] - 2000}]
      $buffer setPlacementStatus PLACED
      detailed_placement
      estimate_parasitics -placement
    }
    puts [format "%s: registers at %.1f ps against the top's mean of %.1f ps, %d delay buffers" $name \
            [expr {[get_property [get_pins $name/clk] arrival_max_rise] + $part_latency}] $top_mean $added]
  }
}

repair_clock_nets
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold $scan_controls
detailed_placement
check_placement -verbose

estimate_parasitics -placement
source $::env(FLOW_DIR)/report.tcl
stage_report 7_cts

write_db $results/7_cts.odb
write_def $results/7_cts.def
