source $::env(FLOW_DIR)/setup.tcl

read_db $results/4_pdn.odb
read_sdc $::env(SDC_FILE)

# A first placement, only to give the flops their places
global_placement -density $::env(PLACE_DENSITY)

set block [ord::get_db_block]
set db [ord::get_db]
set buffer [$db findMaster BUFx2_ASAP7_75t_L]

# Clock of a flop: walk its clock net back through buffers, inverters and clock gates to a port.
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach term [$net getBTerms] { return [$term getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { break }
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} { set input [$cell findITerm A] }
    if {$input eq "NULL"} { break }
    set net [$input getNet]
  }
  error "no clock port behind [$inst getName]"
}

# Where a flop's only functional load is the D pin of another flop on the same clock (a
# synchronizer's first stage, or any plain shift pair), the two stay neighbours in the chain, so
# that no chain ends on a first stage and its output reaches nothing but the next stage.
proc follower {inst members} {
  set net [[$inst findITerm QN] getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} { return "" }
    set load [lindex $loads 0]
    set cell [$load getInst]
    set master [[$cell getMaster] getName]
    if {[string match SDF* $master]} {
      return [expr {[[$load getMTerm] getName] eq "D" && [dict exists $members $cell] ? $cell : ""}]
    }
    if {![string match BUF* $master] && ![string match INV* $master]} { return "" }
    set net [[$cell findITerm Y] getNet]
  }
  return ""
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The buffer that buffer_ports put on a port, if any: the one cell on the port's net
proc port_buffer {term} {
  set net [$term getNet]
  if {$net eq "NULL"} { return "" }
  set cells [lmap iterm [$net getITerms] {$iterm getInst}]
  if {[llength $cells] == 1 && [string match BUF* [[[lindex $cells 0] getMaster] getName]]} {
    return [lindex $cells 0]
  }
  return ""
}

# Gate for the own scan outputs at the top
set gate_scan_out [expr {[info exists ::env(SCAN_OUT_GATE)] && $::env(SCAN_OUT_GATE)}]
if {$gate_scan_out} {
  set and_gate [$db findMaster AND2x2_ASAP7_75t_L]
  set scan_mode_net [[$block findBTerm scan_mode] getNet]
  set scan_mode_buffer [port_buffer [$block findBTerm scan_mode]]
  if {$scan_mode_buffer ne ""} { set scan_mode_net [[$scan_mode_buffer findITerm Y] getNet] }
}

# Own chains: scan outputs that a tie cell or nothing drives yet, behind their port buffers
set chains {}
foreach out [bus_bits scan_out] {
  set term [$block findBTerm $out]
  set net [$term getNet]
  set port_cell [port_buffer $term]
  if {$port_cell ne ""} { set net [[$port_cell findITerm A] getNet] }
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver eq "NULL" || [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    regexp {\[([0-9]+)\]} $out -> index
    lappend chains $index
  }
}
set chains [lsort -integer $chains]

# Flops by clock
set by_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} { continue }
  dict lappend by_clock [clock_of $inst] $inst
}
puts "scan flops by clock: [dict map {clock flops} $by_clock {llength $flops}]"

# The core clock takes every own chain but the last, which the ring clock gets where there is one.
set plan [dict create]
if {[dict exists $by_clock ring_clk]} {
  dict set plan ring_clk [lrange $chains end end]
  dict set plan clk [lrange $chains 0 end-1]
} else {
  dict set plan clk $chains
}
if {[llength [dict keys $by_clock]] != [llength [dict keys $plan]]} {
  error "scan flops on clocks [dict keys $by_clock], chains planned for [dict keys $plan]"
}

set max_length 400
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set report [open $results/scan_chains.txt w]
set stitched [dict create]
dict for {clock indexes} $plan {
  set flops [dict get $by_clock $clock]
  set count [llength $indexes]
  if {[llength $flops] > $count * $max_length} {
    error "[llength $flops] flops on $clock do not fit in $count chains of $max_length"
  }

  # Groups of neighbours, each led by a flop that follows no other
  set members [dict create]
  foreach flop $flops { dict set members $flop 1 }
  set led [dict create]
  foreach flop $flops {
    set next [follower $flop $members]
    if {$next ne ""} { dict set led $next $flop }
  }
  set groups {}
  foreach flop $flops {
    if {[dict exists $led $flop]} { continue }
    set group [list $flop]
    set next [follower $flop $members]
    while {$next ne "" && $next ni $group} {
      lappend group $next
      set next [follower $next $members]
    }
    lappend groups $group
  }

  # Chains run across the edge that holds their ports: bands side by side for ports on the
  # north or south edge, strips one above the other for ports on the east or west edge. Each
  # chain goes out along one half of its band and comes back along the other.
  set port [lindex [[$block findBTerm "scan_in\[[lindex $indexes 0]\]"] getBPins] 0]
  set pin_box [lindex [$port getBoxes] 0]
  set across [expr {[$pin_box yMin] <= [$die yMin] || [$pin_box yMax] >= [$die yMax] ? 0 : 1}]
  set along [expr {1 - $across}]
  set far_side [expr {$across ? [$pin_box xMax] >= [$die xMax] : [$pin_box yMax] >= [$die yMax]}]
  set groups [lsort -command [list apply {{axis a b} {
    expr {[lindex [location [lindex $a 0]] $axis] - [lindex [location [lindex $b 0]] $axis]}
  }} $across] $groups]

  set total [llength $flops]
  set taken 0
  set chain 0
  set band {}
  set bands {}
  foreach group $groups {
    lappend band {*}$group
    set taken [expr {$taken + [llength $group]}]
    if {$taken >= ($chain + 1) * double($total) / $count && $chain < $count - 1} {
      lappend bands $band
      set band {}
      incr chain
    }
  }
  lappend bands $band
  if {[llength $bands] != $count} { error "$clock: [llength $bands] bands for $count chains" }

  foreach index $indexes band $bands {
    if {[llength $band] > $max_length} { error "$clock: chain $index has [llength $band] flops" }
    set order [lsort -integer -index 1 [lmap flop $band {list $flop [lindex [location $flop] $across]}]]
    set half [expr {[llength $order] / 2}]
    set out [lsort -integer -index 1 [lmap item [lrange $order 0 [expr {$half - 1}]] {
      list [lindex $item 0] [lindex [location [lindex $item 0]] $along]}]]
    set back [lsort -integer -decreasing -index 1 [lmap item [lrange $order $half end] {
      list [lindex $item 0] [lindex [location [lindex $item 0]] $along]}]]
    if {$far_side} {
      set out [lreverse $out]
      set back [lreverse $back]
    }
    set sequence [lmap item [concat $out $back] {lindex $item 0}]

    # Keep each neighbour right behind the flop it follows
    set ordered {}
    set done [dict create]
    foreach flop $sequence {
      if {[dict exists $done $flop] || [dict exists $led $flop]} { continue }
      set next $flop
      while {$next ne "" && ![dict exists $done $next]} {
        lappend ordered $next
        dict set done $next 1
        set next [follower $next $members]
      }
    }
    foreach flop $sequence {
      if {![dict exists $done $flop]} { lappend ordered $flop; dict set done $flop 1 }
    }

    # Stitch from the scan input's port buffer to the scan output's, adding either where
    # the port has none yet.
    set in_term [$block findBTerm "scan_in\[$index\]"]
    set in_buffer [port_buffer $in_term]
    if {$in_buffer eq ""} {
      set in_net [$in_term getNet]
      if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in_${index}_port"]
        $in_term connect $in_net
      }
      set in_buffer [odb::dbInst_create $block $buffer "scan_in_${index}_buffer"]
      [$in_buffer findITerm A] connect $in_net
      [$in_buffer findITerm Y] connect [odb::dbNet_create $block "scan_in_${index}_chain"]
    }
    set previous [[$in_buffer findITerm Y] getNet]
    foreach flop $ordered {
      if {[dict exists $stitched $flop]} { error "[$flop getName] would join two chains" }
      dict set stitched $flop 1
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]_scan"]
        [$flop findITerm QN] connect $previous
      }
    }

    set out_term [$block findBTerm "scan_out\[$index\]"]
    set out_buffer [port_buffer $out_term]
    if {$out_buffer eq ""} {
      set out_net [$out_term getNet]
      if {$out_net eq "NULL"} {
        set out_net [odb::dbNet_create $block "scan_out_${index}_port"]
        $out_term connect $out_net
      }
      set tie [$out_net getFirstOutput]
      if {$tie ne "NULL"} { odb::dbInst_destroy [$tie getInst] }
      set out_buffer [odb::dbInst_create $block $buffer "scan_out_${index}_buffer"]
      [$out_buffer findITerm Y] connect $out_net
    }
    # At the top, scan_mode gates the chain's end ahead of the port buffer, so that the own
    # scan outputs hold 0 in functional mode, as the partitions' outputs do.
    if {$gate_scan_out} {
      set gate [odb::dbInst_create $block $and_gate "scan_out_${index}_gate"]
      [$gate findITerm A] connect $previous
      [$gate findITerm B] connect $scan_mode_net
      set previous [odb::dbNet_create $block "scan_out_${index}_gated"]
      [$gate findITerm Y] connect $previous
      set box [[lindex $ordered end] getBBox]
      $gate setLocation [$box xMin] [$box yMin]
      $gate setPlacementStatus PLACED
    }

    set tail [[$out_buffer findITerm A] getNet]
    [$out_buffer findITerm A] connect $previous

    # The tie cell that held the output goes once nothing else reads it.
    if {$tail ne "NULL" && [llength [$tail getBTerms]] == 0} {
      set readers [lmap iterm [$tail getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {$readers eq {}} {
        set tie [$tail getFirstOutput]
        if {$tie ne "NULL"} { odb::dbInst_destroy [$tie getInst] }
        odb::dbNet_destroy $tail
      }
    }

    foreach new [list $in_buffer $out_buffer] anchor [list [lindex $ordered 0] [lindex $ordered end]] {
      if {[$new getPlacementStatus] eq "NONE"} {
        set box [$anchor getBBox]
        $new setLocation [$box xMin] [$box yMin]
        $new setPlacementStatus PLACED
      }
    }
    puts $report "chain $index clock $clock flops [llength $ordered] first [[lindex $ordered 0] getName] last [[lindex $ordered end] getName]"
  }
}
close $report

# Flops the swap found but no chain took would be left floating.
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    error "[$inst getName] is in no chain"
  }
}

global_connect
write_db $results/5_scan_chains.odb
write_def $results/5_scan_chains.def
