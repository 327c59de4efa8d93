# ECO on the routed database for what the run leaves: ports that meet logic with no buffer, nets with
# router markers, clock and signal slews over their limits, the clock tree's insertion delay, and the last
# setup and hold misses at both corners on the extracted parasitics.
#
# Timing is repaired by threshold flavour first (flow/vt_swap.tcl): an LVT cell and its SLVT twin have the same
# outline and pins, so such a swap needs no routing and its timing on the extraction is exact. Only what a swap
# cannot mend adds or resizes cells, in rounds: the round's cells are placed, only their nets are routed again
# (everything else keeps its wires), the result is extracted as the final report extracts it and timed again,
# and what the routing changed is mended by flavour on that extraction. A second round starts only for what is
# still over a limit then.
#
# Swaps happen outside the incremental global route: it takes a swapped cell's nets for changed and removes
# their wires when it ends (a first try left 899 nets without wires that way).

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/route_again.tcl
source [file dirname [info script]]/scratch_wires.tcl
source [file dirname [info script]]/vt_swap.tcl
read_project_db $::env(ODB)
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)
# The port budgets count from this layout's mean clock arrival, measured on its own extraction as
# sign-off measures it, not from the estimate that the tree step wrote into its SDC.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set work [file dirname $::env(DRC_REPORT)]
set_thread_count $::env(THREADS)

# the flow's routing layers and capacities
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

proc place_beside {inst x y} {
  global dbu
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# a cell that changed only its threshold flavour keeps its outline, pins and wires, and is not counted as changed
proc outline_of {master} {
  regsub {_ASAP7_75t_(L|SL)$} $master {} name
  return $name
}
proc report_state {tag} {
  set setup [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
  set hold [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
  set worst_setup [expr {[llength $setup] ? [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack] : "met"}]
  set worst_hold [expr {[llength $hold] ? [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack] 0] slack] : "met"}]
  set latest 0
  set slow_pins 0
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF" && $arrival > $latest} {
      set latest $arrival
    }
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > 55.0} {
      incr slow_pins
    }
  }
  puts "eco: $tag: setup [llength $setup] endpoints below 0 (worst $worst_setup ps), hold [llength $hold] endpoints\
    below 0 (worst $worst_hold ps), latest clock arrival [format %.1f $latest] ps at SS, $slow_pins register clock\
    pins over 55 ps at SS, [llength [slew_violators 0]] pins over the slew limit"
}
# Pins over the slew limit less margin (ps) at either corner, from the checker's report.
proc slew_violators {margin} {
  set_max_transition [expr {320.0 - $margin}] [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set_max_transition 320.0 [current_design]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# register clock pins over 55 ps at SS, about 52 ps at TT for these wire-bound leaves
proc slow_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > 55.0} {
      lappend pins $pin
    }
  }
  return $pins
}
# the net of a pin or port name
proc pin_net {name} {
  set block [ord::get_db_block]
  if {[$block findBTerm $name] ne "NULL"} {
    return [[$block findBTerm $name] getNet]
  }
  set pin [sta::find_pin $name]
  if {$pin ne "" && [sta::sta_to_db_pin $pin] ne "NULL"} {
    return [[sta::sta_to_db_pin $pin] getNet]
  }
  error "eco: no pin or port $name"
}
# pin and port names grouped by their net: a list of net name and names; a driver's own pin is left out, since
# its loads are listed as well
proc slew_groups {names} {
  set block [ord::get_db_block]
  set groups [dict create]
  foreach name $names {
    set net [pin_net $name]
    if {[$block findBTerm $name] eq "NULL" && [[sta::sta_to_db_pin [sta::find_pin $name]] isOutputSignal]} {
      continue
    }
    dict lappend groups [$net getName] $name
  }
  return $groups
}

report_state "base database"

# The scan-enable nets are static in both modes' captures, so repair leaves them as they are routed.
set enable_nets {}
foreach inst [$block getInsts] {
  set enable [$inst findITerm SE]
  if {$enable ne "NULL" && [$enable getNet] ne "NULL" && ![[$enable getNet] isDoNotTouch]} {
    [$enable getNet] setDoNotTouch 1
    lappend enable_nets [$enable getNet]
  }
}
puts "eco: [llength $enable_nets] scan-enable nets kept out of repair"

# Late leaves are not fed from higher up here. In run r07 that step moved 48 leaves onto trunk nets, whose added
# load made the tree later everywhere: insertion 399.1 ps and skew 98.7 ps on the routed result, against 354.8 ps
# and 60.4 ps before, with setup -49.2 ps and hold -35.0 ps at sign-off. The ECO had timed the changed clock nets
# without parasitics, so it could not see that before routing.

# The clock tree's buffers and inverters move to SLVT. Run r07's tree, all LVT, reached 354.8 ps at a bank macro
# against the specification's 350 ps; in SLVT the same tree on the same extraction reaches 304.7 ps, with the mean
# arrival 277.0 ps against 322.2 ps, so that every arrival keeps 45 ps to the limit. No wire changes.
set clock_cells 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
    incr clock_cells [vt_swap [$driver getInst] SL clock]
  }
}
puts "eco: $clock_cells clock tree cells to SLVT"
report_state "clock tree in SLVT"

# Signal slews over the limit (run r07: 24 pins up to 364 ps at SS against 320, most of them loads of three
# buffers in the lookup unit): the driver of each pin within 10 ps of the limit moves to SLVT.
set drivers 0
set over [slew_violators 10]
foreach name $over {
  set net [pin_net $name]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    incr drivers [vt_swap [$driver getInst] SL slew]
  }
}
puts "eco: $drivers drivers of [llength $over] pins within 10 ps of the slew limit to SLVT"

# Setup by flavour with 10 ps to spare, keeping cells on paths of less than 10 ps of hold slack in LVT, then hold
# by flavour with 5 ps to spare, keeping cells of less than 30 ps of setup slack in SLVT.
setup_by_vt 10 10 8
hold_by_vt 5 30 4
report_state "after repair by flavour"

set split 0
set slew_buffers 0
remove_fillers
for {set round 1} {$round <= 2} {incr round} {
  set changed {}
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [outline_of [[$inst getMaster] getName]]]
  }
  global_route -start_incremental
  if {$round == 1} {
    # ports that reach logic without a buffer
    set port_master [$db findMaster BUFx2_ASAP7_75t_L]
    foreach bterm [$block getBTerms] {
      if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
        continue
      }
      set net [$bterm getNet]
      set loads {}
      set buffered 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
          if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set buffered 1
          }
        }
      }
      if {$buffered || ![llength $loads] || [$net getSigType] eq "CLOCK"} {
        continue
      }
      set name "eco_port_buffer_[$bterm getName]"
      regsub -all {[^A-Za-z0-9_]} $name _ name
      set buffer [odb::dbInst_create $block $port_master $name]
      set buffered_net [odb::dbNet_create $block "${name}_net"]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $buffered_net
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $buffered_net
      }
      set box [lindex [$bterm getBPins] 0]
      set pin_box [$box getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
      set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
      place_beside $buffer [expr {max($x, 2.0)}] [expr {max($y, 2.0)}]
      lappend changed $net $buffered_net
      puts "eco: buffer $name on [$bterm getName]"
    }

    # nets on which the router left markers are routed again
    set report [open $::env(ROUTE_DRC)]
    foreach line [split [read $report] "\n"] {
      if {![regexp {net:(\S+)} $line -> name]} {
        continue
      }
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco: no net $name to route again"
      }
      lappend changed $net
      puts "eco: $name routed again"
    }
    close $report
  }

  # Register clock pins over the clock slew limit: run r07 read up to 75.2 ps at TT against 60 at 34 pins, all
  # behind three leaves: two leaves of a gated tree on BUFx12f over registers spread across the register block, and
  # a leaf of 40 registers on BUFx16f. Their slew is the leaf net's wire more than the driver: in SLVT the three
  # leaves still read 74.1 ps at 33 pins at TT. At SS those pins read up to 79 ps, about 1.05 times their TT figure.
  # So every leaf with a register clock pin over 55 ps at SS is split in two: the half of its sinks farther along its
  # longer side moves to a second BUFx16f in SLVT placed at their centre, and the leaf itself becomes a BUFx16f in
  # SLVT too.
  set strong [$db findMaster BUFx16f_ASAP7_75t_SL]
  set slow_leaves [dict create]
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= 55.0} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      dict set slow_leaves [[$driver getInst] getName] 1
    }
  }
  foreach name [dict keys $slow_leaves] {
    set leaf [$block findInst $name]
    set net [[$leaf findITerm Y] getNet]
    if {[[$leaf getMaster] getName] ne [$strong getName]} {
      puts "eco: slow clock leaf $name, [[$leaf getMaster] getName] to [$strong getName]"
      $leaf swapMaster $strong
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set box [[$iterm getInst] getBBox]
        lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    if {[llength $sinks] < 4} {
      lappend changed $net
      continue
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set moving [lrange $sorted [expr {[llength $sorted] / 2}] end]
    set x [expr {[tcl::mathop::+ {*}[lmap sink $moving {lindex $sink 1}]] / [llength $moving]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $moving {lindex $sink 2}]] / [llength $moving]}]
    set buffer [odb::dbInst_create $block $strong "eco_clock_split_$split"]
    set split_net [odb::dbNet_create $block "eco_clock_split_${split}_net"]
    $split_net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
    [$buffer findITerm Y] connect $split_net
    foreach sink $moving {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $split_net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend changed $net
    puts "eco: slow clock leaf $name of [llength $sinks] sinks split, [llength $moving] of them on eco_clock_split_$split"
    incr split
  }

  # Pins still within 10 ps of the slew limit: a load pin gets a buffer of its own cluster, an SLVT BUFx6f at the
  # centre of the net's loads over the limit, which it then drives; an output port gets a stronger driver.
  foreach {net_name names} [slew_groups [slew_violators 10]] {
    set net [$block findNet $net_name]
    set driver [$net getFirstOutput]
    set loads {}
    set ports 0
    foreach name $names {
      if {[$block findBTerm $name] ne "NULL"} {
        incr ports
      } else {
        lappend loads $name
      }
    }
    if {$ports && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]
        && [[[$driver getInst] getMaster] getName] ne "BUFx6f_ASAP7_75t_SL"} {
      puts "eco: $net_name drives a port at its slew limit, [[[$driver getInst] getMaster] getName] to BUFx6f_ASAP7_75t_SL"
      [$driver getInst] swapMaster [$db findMaster BUFx6f_ASAP7_75t_SL]
      lappend changed $net
    } elseif {$ports} {
      puts "eco: $net_name drives a port at its slew limit and is left: its driver is [expr {$driver eq "NULL" ? "none" : [[[$driver getInst] getMaster] getName]}]"
    }
    if {![llength $loads]} {
      continue
    }
    set xs {}
    set ys {}
    foreach name $loads {
      set box [[[sta::sta_to_db_pin [sta::find_pin $name]] getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx6f_ASAP7_75t_SL] 0] -net [sta::find_net $net_name] \
      -load_pins [lmap name $loads {sta::find_pin $name}] -location [list $x $y] -buffer_name eco_slew_$slew_buffers \
      -net_name eco_slew_${slew_buffers}_net
    puts "eco: [llength $loads] loads of $net_name at the slew limit on eco_slew_$slew_buffers at ([format %.1f $x], [format %.1f $y])"
    lappend changed $net
    incr slew_buffers
  }

  # What flavour cannot mend is repaired by the resizer, whose cells are routed.
  if {[llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 10 -endpoint_path_count 1]]} {
    repair_timing -setup -setup_margin 10 -skip_pin_swap
  }
  if {[llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 10 -endpoint_path_count 1]]} {
    repair_timing -hold -hold_margin 5 -setup_margin 0
  }

  # Cells that were there before and kept their size stay where they are, so that only new and resized
  # cells move, and the router keeps its access to every other pin.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] && [lindex [dict get $before $name] 2] eq [outline_of [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # A site of room on each side keeps the pins of the fixed neighbours reachable for the router.
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  set_placement_padding -global -left 0 -right 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  set reasons [dict create]
  set changed_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set outline [outline_of [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq [list {*}[$inst getLocation] $outline]} {
      continue
    }
    set reason [expr {![dict exists $before $name] ? "new" : ([lindex [dict get $before $name] 2] ne $outline ? "resized" : "moved")}]
    dict incr reasons $reason
    lappend changed_cells $name
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend changed $net
        if {[llength [$net getITerms]] > 30} {
          puts "eco: $reason $name touches [$net getName] of [llength [$net getITerms]] pins"
        }
      }
    }
  }
  puts "eco: cells new, resized and moved: $reasons"
  set destroyed 0
  foreach net [lsort -unique $changed] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco: wires of $destroyed nets removed for routing again"
  global_route -end_incremental
  global_connect
  if {![llength $changed_cells] && ![llength $changed]} {
    puts "eco: round $round changes no cell"
    break
  }

  # Every net that the ECO did not change keeps its wires as fixed shapes during the route (flow/route_scratch.tcl).
  set names [lmap net [lsort -unique $changed] {$net getName}]
  puts "eco: round $round, detailed route left [route_in_scratch eco $names $changed_cells $work] markers"

  # The routed result is extracted as the final report extracts it, and timed again: on run r07 the repair timed
  # new and changed nets without parasitics, and sign-off then read -19.0 ps where the repair had read +10.2 ps.
  # What the routing changed is mended by flavour alone, which keeps the extraction valid.
  file delete $work/eco_round_$round.spef
  extract_written eco $work/eco_round_$round.spef
  report_state "round $round routed and extracted"
  setup_by_vt 5 10 6
  hold_by_vt 3 30 4
  report_state "round $round mended by flavour"
  set left_slew [llength [slew_violators 0]]
  set left_clock [llength [slow_clock_pins]]
  set left_hold [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 10 -endpoint_path_count 1]]
  set left_setup [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 10 -endpoint_path_count 1]]
  if {!$left_slew && !$left_clock && !$left_hold && !$left_setup} {
    break
  }
}
foreach net $enable_nets {
  $net setDoNotTouch 0
}

set stream [open $work/eco_vt.txt w]
dict for {name swap} $::vt_swapped {
  puts $stream "$name [join $swap { }]"
}
close $stream
set counts [dict create]
dict for {name swap} $::vt_swapped {
  dict incr counts "[lindex $swap 2] to [expr {[string match *_SL [lindex $swap 1]] ? {SLVT} : {LVT}}]"
}
puts "eco: cells by flavour, by reason: $counts (list in $work/eco_vt.txt)"

set fillers {}
foreach flavour {L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
check_placement

write_db $::env(OUTPUT)
