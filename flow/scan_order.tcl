# Scan chains ordered again on the built clock tree
#
# The chains were stitched by location before the tree existed, so neighbours in a chain often
# hang on different leaves, and each such shift path takes hold buffers. Here the flops of each
# clock are grouped by clock gate and then by leaf net, and the groups are dealt out to that
# clock's chains band by band as before. Each group is shifted through in one run, and a chain's
# groups follow one another out along its band and back.

set block [ord::get_db_block]

# Clock gate of a flop, or none: the first ICG up its clock path
proc clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { break }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} { return [$cell getName] }
    set input [$cell findITerm A]
    if {$input eq "NULL"} { break }
    set net [$input getNet]
  }
  return ""
}

# Loads of a net, through the buffers and inverter pairs that repair put on it
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set cell [$iterm getInst]
    set output [$cell findITerm Y]
    if {[regexp {^(BUF|INV|CKINV)} [[$cell getMaster] getName]] && [$output getNet] ne "NULL"
        && [llength [[$output getNet] getBTerms]] == 0} {
      lappend loads {*}[scan_loads [$output getNet]]
      continue
    }
    lappend loads $iterm
  }
  return $loads
}

# The flop whose only functional load is the D pin of another flop of the chain (a synchronizer's
# first stage), which must stay right ahead of it
proc chain_follower {inst members} {
  set net [[$inst findITerm QN] getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} { continue }
      lappend loads $iterm
    }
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

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Buffer that sits alone on a port's net
proc port_cell {term} {
  set net [$term getNet]
  if {$net eq "NULL"} { return "" }
  set cells [lmap iterm [$net getITerms] {$iterm getInst}]
  if {[llength $cells] == 1 && [string match BUF* [[[lindex $cells 0] getMaster] getName]]} {
    return [lindex $cells 0]
  }
  return ""
}

set die [$block getDieArea]
set max_length 400

# The chains as stitched, each from its scan input's buffer to the cell that feeds its scan output
set chains [dict create]
foreach in_port [bus_bits scan_in] {
  regexp {\[([0-9]+)\]} $in_port -> index
  set in_term [$block findBTerm $in_port]
  set head_cell [port_cell $in_term]
  if {$head_cell eq ""} { continue }
  set head [[$head_cell findITerm Y] getNet]

  set flops {}
  set net $head
  while 1 {
    set next [lmap iterm [scan_loads $net] {expr {[[$iterm getMTerm] getName] eq "SI" ? $iterm : [continue]}}]
    if {[llength $next] > 1} { error "chain $index forks after [$net getName]" }
    if {$next eq {}} { break }
    set flop [[lindex $next 0] getInst]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  if {$flops eq {}} { continue }

  # The end's sink: the scan output's gate at the top, else its port buffer
  set out_cell [port_cell [$block findBTerm "scan_out\[$index\]"]]
  if {$out_cell eq ""} { error "scan_out\[$index\] has no port buffer" }
  set sink [$out_cell findITerm A]
  set gate [[$sink getNet] getFirstOutput]
  if {$gate ne "NULL" && [string match AND* [[[$gate getInst] getMaster] getName]]} {
    set gate [$gate getInst]
    set sink [$gate findITerm A]
  } else {
    set gate ""
  }
  if {[lsearch -exact [scan_loads $net] $sink] < 0} {
    error "chain $index does not end at [[$sink getInst] getName]"
  }
  dict set chains $index [dict create term $in_term head $head sink $sink gate $gate flops $flops]
}

# Chains by clock: the clock port behind the first flop's clock net
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set cell [[$net getFirstOutput] getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} { set input [$cell findITerm A] }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}
set by_clock [dict create]
dict for {index chain} $chains {
  set clock [clock_port [lindex [dict get $chain flops] 0]]
  foreach flop [dict get $chain flops] {
    if {[clock_port $flop] ne $clock} { error "chain $index mixes clocks" }
  }
  dict lappend by_clock $clock $index
}

set report [open $::env(REPORTS_DIR)/7_cts_scan_order.txt w]
set chain_report [open $results/scan_chains_cts.txt w]
set orders [dict create]
set changes [dict create before 0 after 0]
dict for {clock indexes} $by_clock {
  set indexes [lsort -integer $indexes]
  set flops [concat {*}[lmap index $indexes {dict get $chains $index flops}]]

  # Groups by clock gate, then by leaf, each synchronizer stage with the flop ahead of it
  set members [dict create]
  foreach flop $flops { dict set members $flop 1 }
  set led [dict create]
  foreach flop $flops {
    set next [chain_follower $flop $members]
    if {$next ne ""} { dict set led $next $flop }
  }
  set groups [dict create]
  foreach flop $flops {
    if {[dict exists $led $flop]} { continue }
    set run {}
    set next $flop
    while {$next ne ""} {
      lappend run $next
      set next [chain_follower $next $members]
    }
    dict lappend groups [list [clock_gate $flop] [[[$flop findITerm CLK] getNet] getName]] {*}$run
  }

  # Bands across the edge that holds the scan ports, as in the first order
  set in_term [dict get $chains [lindex $indexes 0] term]
  set pin_box [lindex [[lindex [$in_term getBPins] 0] getBoxes] 0]
  set across [expr {[$pin_box yMin] <= [$die yMin] || [$pin_box yMax] >= [$die yMax] ? 0 : 1}]
  set along [expr {1 - $across}]
  set far_side [expr {$across ? [$pin_box xMax] >= [$die xMax] : [$pin_box yMax] >= [$die yMax]}]
  set placed {}
  dict for {key group} $groups {
    set sum_across 0.0
    set sum_along 0.0
    foreach flop $group {
      set point [centre $flop]
      set sum_across [expr {$sum_across + [lindex $point $across]}]
      set sum_along [expr {$sum_along + [lindex $point $along]}]
    }
    lappend placed [list $key [expr {$sum_across / [llength $group]}] [expr {$sum_along / [llength $group]}] [llength $group]]
  }
  set placed [lsort -real -index 1 $placed]
  set count [llength $indexes]
  set total [llength $flops]
  set bands {}
  set band {}
  set taken 0
  foreach item $placed {
    lappend band $item
    incr taken [lindex $item 3]
    if {$taken >= ([llength $bands] + 1) * double($total) / $count && [llength $bands] < $count - 1} {
      lappend bands $band
      set band {}
    }
  }
  lappend bands $band
  if {[llength $bands] != $count} { error "$clock: [llength $bands] bands for $count chains" }

  foreach index $indexes band $bands {
    # Out along one half of the band, by the groups' centres, and back along the other
    set size [tcl::mathop::+ 0 {*}[lmap item $band {lindex $item 3}]]
    if {$size > $max_length} { error "$clock: chain $index would hold $size flops" }
    set band [lsort -real -index 1 $band]
    set out {}
    set back {}
    set taken 0
    foreach item $band {
      if {$taken < $size / 2.0} { lappend out $item } else { lappend back $item }
      incr taken [lindex $item 3]
    }
    set out [lsort -real -index 2 $out]
    set back [lsort -real -decreasing -index 2 $back]
    if {$far_side} {
      set out [lreverse $out]
      set back [lreverse $back]
    }

    # Within a group the runs go the way their half of the band goes.
    set sequence {}
    foreach item [concat $out $back] direction [concat [lrepeat [llength $out] 1] [lrepeat [llength $back] -1]] {
      if {$far_side} { set direction [expr {-$direction}] }
      set runs [dict create]
      foreach flop [dict get $groups [lindex $item 0]] {
        if {![dict exists $led $flop]} { dict set runs $flop [lindex [centre $flop] $along] }
      }
      set leaders [lsort -integer -stride 2 -index 1 [expr {$direction < 0 ? "-decreasing" : "-increasing"}] $runs]
      foreach {leader position} $leaders {
        set next $leader
        while {$next ne ""} {
          lappend sequence $next
          set next [chain_follower $next $members]
        }
      }
    }
    if {[llength $sequence] != $size} { error "chain $index: [llength $sequence] flops ordered of $size" }
    dict set orders $index $sequence
    puts $chain_report "chain $index clock $clock flops $size first [[lindex $sequence 0] getName] last [[lindex $sequence end] getName]"
  }
}
close $chain_report

# Leaf changes along each chain, before and after
dict for {index chain} $chains {
  foreach list [list [dict get $chain flops] [dict get $orders $index]] name {before after} {
    set previous ""
    set count 0
    foreach flop $list {
      set leaf [[$flop findITerm CLK] getNet]
      if {$previous ne "" && $leaf ne $previous} { incr count }
      set previous $leaf
    }
    dict incr changes $name $count
    set $name $count
  }
  puts $report "chain $index: [llength [dict get $chain flops]] flops and $before leaf changes before, [llength [dict get $orders $index]] and $after after"
}

# Stitched again, every chain undone first since flops move between chains
dict for {index chain} $chains {
  foreach flop [dict get $chain flops] { [$flop findITerm SI] disconnect }
  [dict get $chain sink] disconnect
}
dict for {index chain} $chains {
  set previous [dict get $chain head]
  set sequence [dict get $orders $index]
  foreach flop $sequence {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  [dict get $chain sink] connect $previous
  set gate [dict get $chain gate]
  if {$gate ne ""} {
    lassign [centre [lindex $sequence end]] x y
    $gate setLocation $x $y
  }
}

# Repair buffers and inverters that only served the old order
set removed 1
set buffers 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} { continue }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [llength [$output getBTerms]] > 0} { continue }
    if {[lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}] ne {}} { continue }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr buffers
    set removed 1
  }
}
set summary "leaf changes in all chains: [dict get $changes before] before, [dict get $changes after] after; $buffers buffers left without loads removed"
puts $report $summary
close $report
puts "scan order: $summary"
