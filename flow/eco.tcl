# ECO on the routed database for what the run leaves: ports that meet logic with no buffer, nets with
# router markers, slews over the limit, and the last setup and hold misses at both corners on the
# extracted parasitics. Only
# the changed nets are routed again; everything else keeps its wires.

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/route_again.tcl
source [file dirname [info script]]/scratch_wires.tcl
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
set changed {}

# the flow's routing layers and capacities
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
remove_fillers
global_route -start_incremental

proc place_beside {inst x y} {
  global dbu
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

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

# cells as they stand before repair, so that every cell that repair adds, resizes or moves is found
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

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
# and 60.4 ps before, with setup -49.2 ps and hold -35.0 ps at sign-off. The ECO times changed clock nets without
# parasitics, so it could not see that before routing.
set raised_leaves {}

# Register clock pins over the clock slew limit: run r07 read up to 75.2 ps at TT against 60 at 34 pins,
# on two leaves of a gated tree driven by BUFx12f over a spread group of registers and on a leaf of 41
# registers; at SS those pins read up to 79 ps on the flow's extraction. Each leaf with a register clock
# pin over 55 ps at SS takes BUFx16f, and a leaf that has it already is split in two, the half of its
# registers farther along its longer side moving to a second BUFx16f beside them.
set strong [$db findMaster BUFx16f_ASAP7_75t_L]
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
set split 0
foreach name [dict keys $slow_leaves] {
  set leaf [$block findInst $name]
  set net [[$leaf findITerm Y] getNet]
  if {[[$leaf getMaster] getName] ne [$strong getName]} {
    puts "eco: slow clock leaf $name, [[$leaf getMaster] getName] to [$strong getName]"
    $leaf swapMaster $strong
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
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
  puts "eco: slow clock leaf $name of [llength $sinks] registers split, [llength $moving] of them on eco_clock_split_$split"
  incr split
}

# slews that detailed routing left over the limit (run r06: 15 crossbar pins up to 364 ps at SS)
repair_design -slew_margin 10
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5 -setup_margin 0
foreach net $enable_nets {
  $net setDoNotTouch 0
}

# Cells that were there before and kept their size stay where they are, so that only new and resized
# cells move, and the router keeps its access to every other pin.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_* $name] && [dict exists $before $name] && [lindex [dict get $before $name] 2] eq [[$inst getMaster] getName]} {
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
set changed_cells $raised_leaves
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  set reason [expr {![dict exists $before $name] ? "new" : ([lindex [dict get $before $name] 2] ne [[$inst getMaster] getName] ? "resized" : "moved")}]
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

set_thread_count $::env(THREADS)
# Every net that the ECO did not change keeps its wires as fixed shapes during the route (flow/route_scratch.tcl).
set names [lmap net [lsort -unique $changed] {$net getName}]
puts "eco: detailed route left [route_in_scratch eco $names $changed_cells [file dirname $::env(DRC_REPORT)]] markers"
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
