# Scan chains of revision C0, stitched once the clock tree stands. Chains 0 to 7 hold the clk flops, spare flops
# included, and chain 8 the hclk flops. The clk leaves are taken by the x of their registers and cut into eight
# chains of near equal length. Inside a chain the leaves follow in order of falling clock arrival at the fast
# corner, so that no shift path goes to a later leaf, and the flops of a leaf follow their nearest neighbour.
# SDFH has only QN, so every stage inverts the shifted data.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# arrival at the fast corner, early, in ps
proc early_arrival {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise min]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } else {
      incr loads
    }
  }
  if {[llength [$net getBTerms]] > 1 || $loads > 0} {
    $bterm disconnect
    set net [odb::dbNet_create $block "${name}_chain"]
    $bterm connect $net
    return $net
  }
  foreach iterm $drivers {
    set driver [$iterm getInst]
    $iterm disconnect
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
  }
  return $net
}

# Ports were buffered before the chains existed, so each scan input gets its buffer here, beside its pin.
proc port_buffer {net chain} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_in_buffer_$chain"]
  set buffered [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      $buffer setLocation [$box xMin] [expr {max([$box yMin], [[$block getCoreArea] yMin])}]
    }
  }
  $buffer setPlacementStatus PLACED
  return $buffered
}

proc stitch {chain order} {
  set previous [port_buffer [port_net "scan_in\[$chain\]"] $chain]
  foreach member $order {
    set inst [lindex $member 0]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }
  set out [port_net "scan_out\[$chain\]"]
  set last [[lindex $order end 0] findITerm QN]
  if {[llength [$previous getBTerms]] == 0 && [llength [$previous getITerms]] == 1} {
    $last disconnect
    odb::dbNet_destroy $previous
    $last connect $out
  } else {
    # the last QN feeds logic too, so a buffer drives the port
    set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out
    lassign [[$last getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  return [llength $order]
}

# the clock port behind a leaf net, through buffers and clock gates
proc leaf_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set name [$net getName]
    if {$name in {clk hclk}} {
      return $name
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# leaves of each clock, with their registers' mean arrival and x
set scan_leaves(clk) [dict create]
set scan_leaves(hclk) [dict create]
sta::worst_slack_cmd min
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set leaf [$clock_pin getNet]
  set root [leaf_root $leaf]
  if {$root ni {clk hclk}} {
    utl::error FLW 951 "scan flop [$inst getName] is clocked from no clock port"
  }
  set time [early_arrival $clock_pin]
  if {$time eq ""} {
    utl::error FLW 952 "scan flop [$inst getName] has no clock arrival"
  }
  lassign [$inst getLocation] x y
  dict lappend scan_leaves($root) [$leaf getName] [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $time]
}

proc leaf_summary {members} {
  set sum_x 0.0
  set sum_time 0.0
  foreach member $members {
    set sum_x [expr {$sum_x + [lindex $member 1]}]
    set sum_time [expr {$sum_time + [lindex $member 3]}]
  }
  set count [llength $members]
  return [list [expr {$sum_x / $count}] [expr {$sum_time / $count}]]
}

# nearest-neighbour walk through one leaf's flops from a starting point
proc walk {members x y} {
  set order {}
  while {[llength $members]} {
    set best 0
    set best_distance 1e9
    set index 0
    foreach member $members {
      set distance [expr {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    set member [lindex $members $best]
    lappend order $member
    set members [lreplace $members $best $best]
    set x [lindex $member 1]
    set y [lindex $member 2]
  }
  return $order
}

proc port_point {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  utl::error FLW 953 "scan stitch: port $name has no pin"
}

# a chain's order: its leaves latest first, each leaf walked from where the last one ended
set later_hops 0
set leaf_hops 0
proc chain_order {chain parts} {
  global later_hops leaf_hops
  set scan_leaf_list {}
  dict for {leaf members} $parts {
    lappend scan_leaf_list [list $leaf [lindex [leaf_summary $members] 1] $members]
  }
  set scan_leaf_list [lsort -real -decreasing -index 1 $scan_leaf_list]
  lassign [port_point "scan_in\[$chain\]"] x y
  set order {}
  set previous_time ""
  foreach entry $scan_leaf_list {
    lassign $entry leaf time members
    if {$previous_time ne ""} {
      incr leaf_hops
      if {$time > $previous_time} {
        incr later_hops
      }
    }
    set previous_time $time
    set walked [walk $members $x $y]
    lappend order {*}$walked
    set x [lindex $walked end 1]
    set y [lindex $walked end 2]
  }
  return $order
}

# clk leaves by x, cut into eight chains of near equal length
set scan_leaf_list {}
dict for {leaf members} $scan_leaves(clk) {
  lappend scan_leaf_list [list $leaf [lindex [leaf_summary $members] 0] [lsort -real -index 2 $members]]
}
set scan_leaf_list [lsort -real -index 1 $scan_leaf_list]
set total 0
foreach entry $scan_leaf_list {
  incr total [llength [lindex $entry 2]]
}
for {set chain 0} {$chain < 8} {incr chain} {
  set scan_parts($chain) [dict create]
}
set placed 0
foreach entry $scan_leaf_list {
  lassign $entry leaf x members
  foreach member $members {
    dict lappend scan_parts([expr {$placed * 8 / $total}]) $leaf $member
    incr placed
  }
}

set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend lengths [stitch $chain [chain_order $chain $scan_parts($chain)]]
}
lappend lengths [stitch 8 [chain_order 8 $scan_leaves(hclk)]]
global_connect
puts "scan stitch: chain lengths $lengths, [dict size $scan_leaves(clk)] clk leaves, [dict size $scan_leaves(hclk)] hclk leaves"
puts "scan stitch: $leaf_hops hops between leaves, $later_hops of them to a later leaf"
if {$later_hops > 0} {
  utl::error FLW 954 "scan stitch: $later_hops hops go to a later leaf"
}
