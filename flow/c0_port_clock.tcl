# C0's port registers that the clock reaches late, moved on the routed database of C0's ECO stage to clock buffers
# of their own, in two ECO rounds: the move, and then hold repair of what the move made early, each routed,
# extracted and mended by flavour.
#
# The port budgets of the constraints count from the mean clock arrival, and the specification (Clock tree) keeps
# every port register within 30 ps of it at SS. C0's tree script means to move such registers at the tree stage,
# but its loop finds them by the timer's names, without the database's escapes, and so takes only those whose names
# hold no bracket: 18 of 1,519 (run r18). Taken by their database names there, moving the late ones made the whole
# tree later (run r18's trials 9 and 10). So they move here, where the arrivals are extracted ones: each cluster of
# port registers more than 20 ps after the mean gets a buffer on its leaf's feed or on the net above that, whichever
# is estimated nearer the mean. On run r18's database 17 port registers were late, 13 of them u_lookup/d0_length
# registers 33 to 39 ps after the mean.
#
# Inputs: ODB, SPEF (the ECO stage's result and its extraction), SDC, DRC_REPORT (the scratch route's report, in
# this stage's work folder), OUTPUT, THREADS, FLOW_HOME.

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/route_again.tcl
source [file dirname [info script]]/scratch_wires.tcl
source [file dirname [info script]]/vt_swap.tcl
source [file dirname [info script]]/../scripts/port_registers.tcl
read_project_db $::env(ODB)
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set work [file dirname $::env(DRC_REPORT)]
set_thread_count $::env(THREADS)
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set late_limit 20.0
set buffer_master [$db findMaster BUFx16f_ASAP7_75t_SL]

# The late arrival of each clk sink's active edge (flops and macro clock pins, clock gates left out), as the
# database instance's name and ps, and the mean of them all.
proc clk_arrivals {} {
  set arrivals [dict create]
  foreach pin [all_registers -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell] || "clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      continue
    }
    set edge [expr {[regexp {^(DFFL|SDFL|DLL)} $cell] ? "fall" : "rise"}]
    dict set arrivals [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] [get_property $pin arrival_max_$edge]
  }
  return $arrivals
}
proc mean_of {arrivals} {
  return [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
}

# The port registers' offsets from the mean, the worst of them, and timing at both corners.
proc report_ports {tag} {
  global port_names
  set arrivals [clk_arrivals]
  set mean [mean_of $arrivals]
  set late 0
  set worst 0.0
  set worst_name ""
  foreach name $port_names {
    set offset [expr {[dict get $arrivals $name] - $mean}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_name $name
    }
    if {$offset > $::late_limit} {
      incr late
    }
  }
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  puts [format "port clock: %s: clk mean arrival %.1f ps at SS, %d port registers, %d more than %.0f ps after it,\
    worst %+.1f ps at %s; worst setup %.1f ps, worst hold %.1f ps" $tag $mean [llength $port_names] $late \
    $::late_limit $worst $worst_name [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
  return $late
}

# the port registers by their database names
lassign [port_registers clk] ports names
set port_names {}
foreach name $names {
  set inst [sta::sta_to_db_inst [sta::find_instance $name]]
  if {$inst eq "NULL"} {
    error "port clock: no database instance for $name"
  }
  lappend port_names [$inst getName]
}
set port_names [lsort -unique $port_names]
puts "port clock: $ports clk ports, [llength $port_names] port registers"
report_ports "ECO stage's database"

# Late port registers, grouped by their leaf's feed net, and within that in clusters of registers less than
# cluster_reach um from the cluster's first one. Each cluster may hang on a buffer of its own on its leaf's feed or
# on the net above that, whichever is estimated nearer the mean, and moves only if that estimate is nearer the
# mean than its latest register is now. The estimate is the arrival at the net's load pin nearest to the cluster's
# centre, plus stage_delay for the new buffer and its wire (a BUFx16f leaf of 41 registers took 32.6 ps in run
# r18). A cluster of more than four registers gets a BUFx16f, a smaller one a BUFx4f, whose input loads the feed
# net less than half as much.
set cluster_reach 15.0
set stage_delay 30.0
set small_master [$db findMaster BUFx4f_ASAP7_75t_SL]
proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}
# the net that feeds a net's driving buffer, or NULL
proc feed_of {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
    return NULL
  }
  return [[[$driver getInst] findITerm A] getNet]
}
# the estimated arrival, less the mean, of a cluster at a point on a net
proc estimate {net middle mean} {
  set nearest ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set reach [distance [centre [$iterm getInst]] $middle]
    if {$nearest eq "" || $reach < [lindex $nearest 0]} {
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set nearest [list $reach [get_property $pin arrival_max_rise]]
    }
  }
  return [expr {[lindex $nearest 1] + $::stage_delay - $mean}]
}

set arrivals [clk_arrivals]
set mean [mean_of $arrivals]
set clusters {}
foreach name $port_names {
  set offset [expr {[dict get $arrivals $name] - $mean}]
  if {$offset <= $late_limit} {
    continue
  }
  set inst [$block findInst $name]
  set feed [feed_of [[$inst findITerm CLK] getNet]]
  if {$feed eq "NULL" || [feed_of $feed] eq "NULL"} {
    error "port clock: $name is late, and its leaf has no two buffers above it to feed from"
  }
  set joined 0
  for {set index 0} {$index < [llength $clusters]} {incr index} {
    lassign [lindex $clusters $index] cluster_feed members
    if {$cluster_feed eq $feed && [distance [centre [lindex $members 0]] [centre $inst]] < $cluster_reach} {
      lset clusters $index 1 [concat $members [list $inst]]
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend clusters [list $feed [list $inst]]
  }
}

set groups {}
foreach cluster $clusters {
  lassign $cluster feed members
  set xs [lmap inst $members {lindex [centre $inst] 0}]
  set ys [lmap inst $members {lindex [centre $inst] 1}]
  set middle [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  set now [tcl::mathfunc::max {*}[lmap inst $members {expr {[dict get $arrivals [$inst getName]] - $mean}}]]
  set best ""
  foreach net [list $feed [feed_of $feed]] {
    set guess [estimate $net $middle $mean]
    puts [format "port clock: %d late registers at (%.1f, %.1f), latest %+.1f ps, estimated on %s at %+.1f ps" \
      [llength $members] {*}$middle $now [$net getName] $guess]
    if {$best eq "" || abs($guess) < abs([lindex $best 1])} {
      set best [list $net $guess]
    }
  }
  lassign $best net guess
  if {abs($guess) < $now} {
    puts "port clock: they move to [$net getName]"
    lappend groups [list $net [lmap inst $members {$inst findITerm CLK}]]
  } else {
    puts "port clock: they stay"
  }
}

# every instance's location and master
proc snapshot {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  return $state
}

# The end of a round that global_route -start_incremental began: cells that were there before and kept their place
# and master stay fixed while the new and resized ones are legalised, with a site of room on each side for the
# fixed neighbours' pins; their nets and the changed ones lose their wires, and are routed again with every other
# net's wires held as fixed shapes (flow/route_scratch.tcl). The result is extracted as the final report
# extracts it.
proc route_round {label before changed} {
  global work
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [lindex [dict get $before $name] 2] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  set_placement_padding -global -left 0 -right 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  set cells {}
  set reasons [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    dict incr reasons [expr {![dict exists $before $name] ? "new" : "resized"}]
    lappend cells $name
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend changed [$iterm getNet]
      }
    }
  }
  puts "port clock: $label: cells new and resized: $reasons"
  foreach net [lsort -unique $changed] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  global_connect
  set names [lmap net [lsort -unique $changed] {$net getName}]
  puts "port clock: $label: detailed route left [route_in_scratch $label $names $cells $work] markers"
  file delete $work/$label.spef
  extract_written $label $work/$label.spef
}

remove_fillers
set before [snapshot]
global_route -start_incremental
set changed {}
set index 0
foreach group $groups {
  lassign $group feed clock_pins
  set xs {}
  set ys {}
  foreach clock_pin $clock_pins {
    set box [[$clock_pin getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend changed [$clock_pin getNet]
  }
  set master [expr {[llength $clock_pins] > 4 ? $buffer_master : $small_master}]
  set buffer [odb::dbInst_create $block $master port_clock_$index]
  set net [odb::dbNet_create $block port_clock_${index}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach clock_pin $clock_pins {
    $clock_pin disconnect
    $clock_pin connect $net
  }
  $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $buffer setPlacementStatus PLACED
  lappend changed $feed $net
  puts "port clock: [llength $clock_pins] registers onto port_clock_$index ([$master getName]), fed from [$feed getName]:\
    [join [lmap clock_pin $clock_pins {[$clock_pin getInst] getName}] {, }]"
  incr index
}
if {!$index} {
  error "port clock: no port register is more than $late_limit ps late, so this stage has nothing to do"
}
route_round port $before $changed
report_ports "moved, routed and extracted"
setup_by_vt 5 10 6
hold_by_vt 3 30 4
report_ports "mended by flavour"

# The moved registers launch earlier than before, on their data paths and on the scan hops to their chain
# neighbours, which stay on the old leaves. What flavour cannot mend gets hold buffers, in a second round routed
# and extracted as the first; the scan-enable nets are static in both modes' captures and stay as routed.
if {[sta::worst_slack_cmd min] < 0} {
  set enable_nets {}
  foreach inst [$block getInsts] {
    set enable [$inst findITerm SE]
    if {$enable ne "NULL" && [$enable getNet] ne "NULL" && ![[$enable getNet] isDoNotTouch]} {
      [$enable getNet] setDoNotTouch 1
      lappend enable_nets [$enable getNet]
    }
  }
  set before [snapshot]
  global_route -start_incremental
  repair_timing -hold -hold_margin 5 -setup_margin 0
  route_round port_hold $before {}
  foreach net $enable_nets {
    $net setDoNotTouch 0
  }
  report_ports "hold repaired, routed and extracted"
  setup_by_vt 5 10 6
  hold_by_vt 3 30 4
  report_ports "mended by flavour"
}
set late [report_ports "result"]
if {$late} {
  puts "port clock: $late port registers are still more than $late_limit ps after the mean"
}
set stream [open $work/port_vt.txt w]
dict for {name swap} $::vt_swapped {
  puts $stream "$name [join $swap { }]"
}
close $stream

set fillers {}
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(FILLERxp5|FILLER|DECAPx(1|2|4|6|10))_ASAP7_75t_(L|SL)$} [$master getName]]} {
      lappend fillers [$master getName]
    }
  }
}
if {![llength $fillers]} {
  error "port clock: no filler cell found"
}
filler_placement $fillers
global_connect
check_placement
write_db $::env(OUTPUT)
