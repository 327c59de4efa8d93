source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/route_again.tcl
source [file dirname [info script]]/scratch_wires.tcl
source [file dirname [info script]]/b1_landings.tcl
# B1's steps in the scratch route: new landings inside their pins
set ::scratch_hook [file join [file dirname [file normalize [info script]]] b1_scratch.tcl]
read_project_db $::env(ODB)
set routed [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne ""}]
if {$routed} {
  read_spef -corner slow $::env(SPEF)
  read_spef -corner fast $::env(SPEF)
}
# On the routed database the port budgets count from the layout's own mean clock arrival, as sign-off counts them.
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$routed} {
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}
# A dry run lists its choices and times the changed paths, then stops before routing and writes nothing.
set dry_run [expr {[info exists ::env(DRY_RUN)] && $::env(DRY_RUN)}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc place {inst} {
  lassign [$inst getLocation] x y
  return [format "(%.2f, %.2f)" [microns $x] [microns $y]]
}

proc master {inst} {
  return [[$inst getMaster] getName]
}

proc flop {name pattern} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "b1: no instance $name"
  }
  if {![string match $pattern [master $inst]]} {
    error "b1: $name is a [master $inst], not $pattern"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "b1: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "b1: net [$net getName] has no driving cell"
}

# source port, buffers passed, stopping cell
proc upstream {net} {
  set cells {}
  while {![llength [$net getBTerms]]} {
    set source [driver $net]
    if {![regexp {^(BUF|INV)} [master $source]]} {
      return [list "" $cells $source]
    }
    lappend cells $source
    set net [pin_net $source A]
  }
  return [list [[lindex [$net getBTerms] 0] getName] $cells ""]
}

proc sta_pin {inst pin} {
  return [get_pins -quiet "[$inst getName]/$pin"]
}

# cells, places and pin nets
proc snapshot {} {
  global block
  set cells [dict create]
  foreach inst [$block getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set cells [$inst getName] [list [master $inst] {*}[$inst getLocation] [$inst getOrient] $pins]
  }
  return $cells
}

# each routed net's shapes, sorted, since the router writes back unchanged wires in another order
proc wires {} {
  global block
  set shapes [dict create]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL"} {
      continue
    }
    set found {}
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        set box [$shape cget -shape]
        if {[$box isVia]} {
          set point [$shape cget -point]
          lappend found "[[$box getTechVia] getName] [$point getX] [$point getY]"
        } else {
          lappend found "[[$shape cget -layer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
      }
    }
    dict set shapes [$net getName] [lsort $found]
  }
  return $shapes
}

set before [snapshot]

# Every via with its bottom on M1, as a dict from "via x y" to the net whose wire holds it, from the routed
# nets' shapes (wires).
proc m1_landings {shapes} {
  set tech [[ord::get_db] getTech]
  set found [dict create]
  set bottom [dict create]
  dict for {net_name items} $shapes {
    foreach item $items {
      if {[llength $item] != 3} {
        continue
      }
      set name [lindex $item 0]
      if {![dict exists $bottom $name]} {
        set via [$tech findVia $name]
        dict set bottom $name [expr {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M1"}]
      }
      if {[dict get $bottom $name]} {
        dict set found $item $net_name
      }
    }
  }
  return $found
}

# The M1 enclosure of a landing "via x y", as {x0 y0 x1 y1}.
proc landing_m1 {key} {
  lassign $key name x y
  set via [[[ord::get_db] getTech] findVia $name]
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq "M1"} {
      return [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  error "b1: via $name has no M1 shape"
}

# A pin's M1 shapes in the block's coordinates. The kit's cells stand in rows as R0 or MX.
proc pin_m1 {iterm} {
  set inst [$iterm getInst]
  lassign [$inst getOrigin] ox oy
  set orient [$inst getOrient]
  set rects {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ne "M1"} {
        continue
      }
      switch $orient {
        R0 {
          lappend rects [list [expr {$ox + [$box xMin]}] [expr {$oy + [$box yMin]}] [expr {$ox + [$box xMax]}] [expr {$oy + [$box yMax]}]]
        }
        MX {
          lappend rects [list [expr {$ox + [$box xMin]}] [expr {$oy - [$box yMax]}] [expr {$ox + [$box xMax]}] [expr {$oy - [$box yMin]}]]
        }
        MY {
          lappend rects [list [expr {$ox - [$box xMax]}] [expr {$oy + [$box yMin]}] [expr {$ox - [$box xMin]}] [expr {$oy + [$box yMax]}]]
        }
        R180 {
          lappend rects [list [expr {$ox - [$box xMax]}] [expr {$oy - [$box yMax]}] [expr {$ox - [$box xMin]}] [expr {$oy - [$box yMin]}]]
        }
        default {
          error "b1: [$inst getName] stands as $orient"
        }
      }
    }
  }
  return $rects
}

proc inside {rect rects} {
  lassign $rect x0 y0 x1 y1
  foreach other $rects {
    lassign $other a0 b0 a1 b1
    if {$x0 >= $a0 && $y0 >= $b0 && $x1 <= $a1 && $y1 <= $b1} {
      return 1
    }
  }
  return 0
}

proc overlaps {rect rects} {
  lassign $rect x0 y0 x1 y1
  foreach other $rects {
    lassign $other a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      return 1
    }
  }
  return 0
}

# The cell pin under a landing, among the pins that the net held in A0 (before, the snapshot of A0).
proc landing_pin {key net_name} {
  global block
  set m1 [landing_m1 $key]
  foreach {inst_name pin} [dict get $::a0_pins $net_name] {
    set iterm [[$block findInst $inst_name] findITerm $pin]
    if {[overlaps $m1 [pin_m1 $iterm]]} {
      return $iterm
    }
  }
  return ""
}

# A0's M1 drawing stays. A landing that A0 had and B1 no longer has would take its enclosure's part beyond the pin
# out of M1; so each such enclosure stays as an M1 patch of the net that now holds the pin. A new landing whose
# enclosure leaves its pin would add M1: these are counted and listed (the via-in-pin range of flow/b1_scratch.tcl
# should leave none), and the project's XOR judges the drawing.
proc keep_m1 {landings_before before} {
  global block
  set ::a0_pins [dict create]
  dict for {inst_name cell} $before {
    dict for {pin net_name} [lindex $cell 4] {
      if {$net_name ne ""} {
        dict lappend ::a0_pins $net_name $inst_name $pin
      }
    }
  }
  set landings_after [m1_landings [wires]]
  set patches [dict create]
  set removed 0
  set unplaced {}
  dict for {key net_name} $landings_before {
    if {[dict exists $landings_after $key]} {
      continue
    }
    incr removed
    set iterm [landing_pin $key $net_name]
    if {$iterm ne "" && [$iterm getNet] ne "NULL"} {
      dict lappend patches [[$iterm getNet] getName] [landing_m1 $key]
      continue
    }
    # on no pin of its A0 net: the patch stays with that net, if it still has wires
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      error "b1: A0's landing $key of $net_name, which B1 no longer uses, lies on no pin and its net has no wires"
    }
    dict lappend patches $net_name [landing_m1 $key]
    lappend unplaced "$key of $net_name"
  }
  if {[llength $unplaced]} {
    puts "b1: [llength $unplaced] of them on no pin of their A0 net, kept on that net: [lrange $unplaced 0 9]"
  }
  set encoder [odb::dbWireEncoder]
  set m1 [[[ord::get_db] getTech] findLayer M1]
  dict for {net_name rects} $patches {
    set net [$block findNet $net_name]
    if {[$net getWire] eq "NULL"} {
      error "b1: $net_name has no wire for its M1 patches"
    }
    $encoder append [$net getWire]
    foreach rect $rects {
      lassign $rect x0 y0 x1 y1
      set x [expr {($x0 + $x1) / 2}]
      set y [expr {($y0 + $y1) / 2}]
      $encoder newPath $m1 ROUTED
      $encoder addPoint $x $y
      $encoder addRect [expr {$x0 - $x}] [expr {$y0 - $y}] [expr {$x1 - $x}] [expr {$y1 - $y}]
    }
    $encoder end
  }
  puts "b1: $removed of A0's M1 landings no longer used, each kept as an M1 patch on [dict size $patches] nets"
  set added 0
  foreach key [dict keys $landings_after] {
    if {![dict exists $landings_before $key]} {
      incr added
    }
  }
  set outside [landings_outside $landings_before]
  puts "b1: $added new M1 landings, [dict size $outside] of them reaching past their pins:\
    [expr {[dict size $outside] ? [lrange [dict keys $outside] 0 9] : "none"}]"
  return [dict size $outside]
}

# registers by A0 name
for {set i 0} {$i < 8} {incr i} {
  set cut_flop($i) [flop [format {u_limiter/feedback_d7_cut\[%d\]$_DFF_P_} $i] SDFH*]
  set cut_source($i) [flop [format {u_limiter/feedback_d6_cut\[%d\]$_DFF_P_} $i] SDFH*]
}
foreach k {10 6 5 4 3 2} {
  set address($k) [flop [format {u_regs/command_address\[%d\]$_DFF_P_} $k] SDFH*]
}
set valid [flop {u_regs/command_valid$_SDFFE_PP0P_} SDFH*]
set write [flop {u_regs/rate_write$_DFF_P_} SDFH*]
set drop [flop {u_builder/stage_drop_pulse$_SDFF_PN0_} SDFH*]
set synchronizer [flop u_reset_sync/u_sync/u_stage2 DFFASRHQN*]
set rx_drop [flop {u_regs/rx_drop$_SDFFE_PN0P_} SDFH*]
set read_flop [flop {u_regs/response_read_data\[2\]$_DFF_P_} SDFH*]

# F1 nearest rx_drop
lassign [centre $rx_drop] x0 y0
set f1 ""
foreach inst [$block getInsts] {
  if {![string match spare_flop_* [$inst getName]] || ![string match TIELO* [master [driver [pin_net $inst D]]]]} {
    continue
  }
  lassign [centre $inst] x y
  set distance [expr {abs($x - $x0) + abs($y - $y0)}]
  if {$f1 eq "" || $distance < $best} {
    set f1 $inst
    set best $distance
  }
}
if {$f1 eq ""} {
  error "b1: no free spare flop"
}
flop [$f1 getName] SDFHx1*
puts [format "b1: F1 is %s at %s, %.1f um from rx_drop" [$f1 getName] [place $f1] $best]
lassign [upstream [pin_net $f1 SI]] port cells source
if {$port eq "" && ![string match SDF* [master $source]] || $port ne "" && ![string match scan_in* $port]} {
  error "b1: [$f1 getName] takes SI from [expr {$port eq "" ? [$source getName] : $port}], not from a scan chain"
}
if {[lindex [upstream [pin_net $f1 SE]] 0] ne "scan_en"} {
  error "b1: [$f1 getName] takes SE from elsewhere than scan_en"
}
puts "b1: F1 keeps SI from [expr {$port eq "" ? [$source getName] : $port}], SE from scan_en and QN on\
  [[pin_net $f1 QN] getName] with [llength [[pin_net $f1 QN] getITerms]] pins"

# The synchronized reset leaves the second stage's QN and may pass buffers that A0's repair placed.
# Its nets are followed through buffers only, and the driver nearest F1 is taken.
lassign [centre $f1] x0 y0
set reset_nets [list [pin_net $synchronizer QN]]
set reset_buffers 0
set reset_driver $synchronizer
set best Inf
for {set i 0} {$i < [llength $reset_nets]} {incr i} {
  set net [lindex $reset_nets $i]
  set source [driver $net]
  lassign [centre $source] x y
  if {abs($x - $x0) + abs($y - $y0) < $best} {
    set best [expr {abs($x - $x0) + abs($y - $y0)}]
    set reset_driver $source
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [master [$iterm getInst]]]} {
      lappend reset_nets [pin_net [$iterm getInst] Y]
      incr reset_buffers
    }
  }
}
set reset_net [expr {$reset_driver eq $synchronizer ? [pin_net $synchronizer QN] : [pin_net $reset_driver Y]}]
puts [format "b1: rst_n_sync from %s on %s, %.1f um from F1, %d buffers on the synchronizer's QN" \
  [$reset_driver getName] [$reset_net getName] $best $reset_buffers]

# gate table inputs
set signal [dict create]
for {set i 0} {$i < 8} {incr i} {
  dict set signal "cut\[$i\]" [pin_net $cut_flop($i) D]
}
foreach k {10 6 5 4 3 2} {
  dict set signal "~command_address\[$k\]" [pin_net $address($k) QN]
}
dict set signal ~command_valid [pin_net $valid QN]
dict set signal ~command_write [pin_net $write QN]
dict set signal ~stage_drop_pulse [pin_net $drop QN]
dict set signal rst_n_sync $reset_net
dict set signal ~flag [pin_net $f1 QN]
dict set signal read_data_2 [pin_net $read_flop D]
set origin [dict create]
dict for {label net} $signal {
  dict set origin $label [driver $net]
  puts [format "b1: input %-22s net %-40s from %s %s" $label [$net getName] [[driver $net] getName] [place [driver $net]]]
}

# clock arrivals at SS and FF
proc clock_arrival {inst corner side} {
  set pin [sta_pin $inst CLK]
  if {$pin eq ""} {
    error "b1: no clock pin on [$inst getName]"
  }
  # The timer searches on demand, so one question about the pin fills in its paths.
  get_property $pin arrival_${side}_rise
  set times {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ $corner " [$path tag]] && [string match "*(clock *" [$path tag]]} {
      lappend times [expr {[$path arrival] * 1e12}]
    }
  }
  $paths finish
  if {![llength $times]} {
    error "b1: no $side clock arrival at [$inst getName] in $corner"
  }
  return [tcl::mathfunc::$side {*}$times]
}
foreach inst [list $f1 $read_flop $drop $synchronizer $valid $write {*}[lmap k {10 6 5 4 3 2} {set address($k)}] \
  {*}[lmap i {0 1 2 3 4 5 6 7} {set cut_source($i)}] {*}[lmap i {0 1 2 3 4 5 6 7} {set cut_flop($i)}]] {
  puts [format "b1: clock arrival %-44s SS %6.1f ps, FF %6.1f to %6.1f ps" [$inst getName] \
    [clock_arrival $inst slow max] [clock_arrival $inst fast min] [clock_arrival $inst fast max]]
}

# gate tables
set clamp_gates {
  C1  OR2x2   {cut[7] cut[6]}                              b1_cut_high
  C2  NOR2x1  {C1 cut[5]}                                  b1_cut_below_32
  C3  INVx2   {C2}                                         b1_cut_clamped_5
  C4  AND2x2  {cut[0] C2}                                  b1_cut_clamped_0
  C5  AND2x2  {cut[1] C2}                                  b1_cut_clamped_1
  C6  AND2x2  {cut[2] C2}                                  b1_cut_clamped_2
  C7  AND2x2  {cut[3] C2}                                  b1_cut_clamped_3
  C8  AND2x2  {cut[4] C2}                                  b1_cut_clamped_4
}
set flag_gates {
  S1  AND2x2  {~command_address[10] ~command_address[6]}   b1_not_rate_or_counter
  S2  AND2x2  {~command_address[5] ~command_address[4]}    b1_address_5_4_clear
  S3  AND2x2  {S1 S2}                                      b1_address_low_clear
  S4  NAND2x1 {S3 ~command_address[2]}                     b1_address_not_0
  S5  OR2x2   {S4 ~command_address[3]}                     b1_not_status
  S6  OR2x2   {~command_valid ~command_write}              b1_no_write
  S7  NOR2x1  {S5 S6}                                      b1_status_clear
  S8  OR2x2   {~flag S7}                                   b1_flag_not_held
  S9  NAND2x1 {~stage_drop_pulse S8}                       b1_flag_set_or_held
  S10 AND2x2  {rst_n_sync S9}                              b1_flag_next
  S11 NOR2x1  {S5 ~flag}                                   b1_flag_read
  S12 OR2x2   {read_data_2 S11}                            b1_read_data_2
}
set loads [dict create b1_flag_next $f1 b1_read_data_2 $read_flop]
for {set i 0} {$i < 6} {incr i} {
  dict set loads b1_cut_clamped_$i $cut_flop($i)
}

# free spare gates by master
set spares [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] || [string match spare_flop_* $name] || [string match spare_*_tie $name]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] ne "NULL"} {
    continue
  }
  set tied 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || ![string match TIELO* [master [driver [$iterm getNet]]]])} {
      set tied 0
    }
  }
  if {$tied} {
    dict lappend spares [regsub {_ASAP7_75t_.*} [master $inst] ""] $inst
  }
}
dict for {master cells} $spares {
  puts "b1: [llength $cells] free spare $master"
}

proc take_spare {master x y} {
  global spares
  set best ""
  foreach inst [expr {[dict exists $spares $master] ? [dict get $spares $master] : {}}] {
    lassign [centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $shortest} {
      set best $inst
      set shortest $distance
    }
  }
  if {$best eq ""} {
    error "b1: no free spare $master left"
  }
  dict set spares $master [lsearch -all -inline -not -exact [dict get $spares $master] $best]
  return [list $best $shortest]
}

# Each gate takes the free spare nearest the mean of the cells that it joins, which are the drivers of its
# inputs and the flop that its output feeds.
proc choose {change gates} {
  global origin loads choice
  set used 0
  foreach {gate master inputs output} $gates {
    set points {}
    foreach input $inputs {
      lappend points [centre [dict get $origin $input]]
    }
    if {[dict exists $loads $output]} {
      lappend points [centre [dict get $loads $output]]
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    lassign [take_spare $master $x $y] inst distance
    dict set origin $gate $inst
    dict set choice $gate $inst
    puts [format "b1: %s %-4s %-8s %-22s at %s, %.1f um from its pins" $change $gate $master [$inst getName] [place $inst] $distance]
    incr used
  }
  return $used
}
set choice [dict create]
set clamp_count [choose clamp $clamp_gates]
set flag_count [expr {[choose flag $flag_gates] + 1}]
puts "b1: flag F1      SDFHx1   [format %-22s [$f1 getName]] at [place $f1]"

# tie net for feedback_d7_cut[7:6]
lassign [centre $cut_flop(7)] x7 y7
lassign [centre $cut_flop(6)] x6 y6
set tie ""
foreach inst [$block getInsts] {
  if {![string match spare_*_tie [$inst getName]]} {
    continue
  }
  lassign [centre $inst] x y
  set distance [expr {abs($x - ($x7 + $x6) / 2) + abs($y - ($y7 + $y6) / 2)}]
  if {$tie eq "" || $distance < $best} {
    set tie $inst
    set best $distance
  }
}
set tie_net [pin_net $tie L]
puts [format "b1: clamp tie  TIELOx1  %-22s at %s, net %s, %.1f um from feedback_d7_cut\[7:6\]" [$tie getName] [place $tie] [$tie_net getName] $best]

# at most 30 cells a change
proc count_check {change count} {
  puts "b1: $change takes $count spare cells"
  if {$count > 30} {
    error "b1: $change takes $count spare cells, more than 30"
  }
}
count_check clamp $clamp_count
count_check flag $flag_count

if {!$dry_run} {
  set_routing_layers -signal M2-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  # The extractor writes every net's wires anew in its own order and drops the router's patches, so this
  # session never extracts: each route is extracted on a written copy (extract_written in
  # flow/scratch_wires.tcl), and A0's wires read here compare like with like with B1's at the end.
  set wires_before [wires]
  set landings_before [m1_landings $wires_before]
  global_route -start_incremental
}

# reconnect
set touched {}
set rewired [dict create]
proc move_pin {iterm net} {
  global touched rewired
  if {[$iterm getNet] ne "NULL"} {
    lappend touched [[$iterm getNet] getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend touched [$net getName]
  dict set rewired [[$iterm getInst] getName] [[$iterm getMTerm] getName] 1
}

proc connect_gates {gates} {
  global block signal choice
  foreach {gate master inputs output} $gates {
    set inst [dict get $choice $gate]
    $inst setDoNotTouch 0
    set net [odb::dbNet_create $block $output]
    move_pin [$inst findITerm Y] $net
    dict set signal $gate $net
    foreach pin {A B} input $inputs {
      if {$input ne ""} {
        move_pin [$inst findITerm $pin] [dict get $signal $input]
      }
    }
  }
}
connect_gates $clamp_gates
connect_gates $flag_gates
for {set i 0} {$i < 6} {incr i} {
  move_pin [$cut_flop($i) findITerm D] [$block findNet b1_cut_clamped_$i]
}
move_pin [$cut_flop(7) findITerm D] $tie_net
move_pin [$cut_flop(6) findITerm D] $tie_net
move_pin [$f1 findITerm D] [$block findNet b1_flag_next]
move_pin [$read_flop findITerm D] [$block findNet b1_read_data_2]

# a deliberately broken change, for the checks' own failing case
if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} {
  source $::env(EDIT)
}

# frozen placement and pins
proc frozen_check {before} {
  global rewired
  set after [snapshot]
  set problems {}
  dict for {name cell} $before {
    if {![dict exists $after $name]} {
      lappend problems "$name removed"
      continue
    }
    if {[lrange [dict get $after $name] 0 3] ne [lrange $cell 0 3]} {
      lappend problems "$name was [lrange $cell 0 3], is [lrange [dict get $after $name] 0 3]"
    }
    dict for {pin net} [lindex [dict get $after $name] 4] {
      if {$net ne [dict get [lindex $cell 4] $pin] && ![dict exists $rewired $name $pin]} {
        lappend problems "$name/$pin moved from net [dict get [lindex $cell 4] $pin] to $net"
      }
    }
  }
  dict for {name cell} $after {
    if {![dict exists $before $name]} {
      lappend problems "$name added"
    }
  }
  if {[llength $problems]} {
    error "b1: [llength $problems] changes beyond the plan: [join [lrange $problems 0 9] {; }]"
  }
  set moved 0
  dict for {name pins} $rewired {
    incr moved [dict size $pins]
  }
  puts "b1: [dict size $after] cells as in A0, $moved pins moved on [dict size $rewired] of them"
}
frozen_check $before

# changed paths
set command_flops [list $valid $write {*}[lmap k {10 6 5 4 3 2} {set address($k)}]]
set index [get_cells {u_limiter/*_d7_index* u_limiter/*_d8_index*}]
set paths [list \
  "index loop" $index $index \
  "feedback_d6_cut to feedback_d7_cut" [lmap i {0 1 2 3 4 5 6 7} {sta_pin $cut_source($i) CLK}] [lmap i {0 1 2 3 4 5} {sta_pin $cut_flop($i) D}] \
  "command register to the flag" [lmap inst $command_flops {sta_pin $inst CLK}] [sta_pin $f1 D] \
  "stage_drop_pulse to the flag" [sta_pin $drop CLK] [sta_pin $f1 D] \
  "rst_n_sync to the flag" [sta_pin $synchronizer CLK] [sta_pin $f1 D] \
  "flag to itself" [sta_pin $f1 CLK] [sta_pin $f1 D] \
  "command register to response_read_data\[2\]" [lmap inst $command_flops {sta_pin $inst CLK}] [sta_pin $read_flop D] \
  "flag to response_read_data\[2\]" [sta_pin $f1 CLK] [sta_pin $read_flop D]]

proc slack {delay scene from through to} {
  set arguments [list -path_delay $delay -scenes $scene -to $to]
  if {[llength $from]} {
    lappend arguments -from $from
  }
  if {[llength $through]} {
    lappend arguments -through $through
  }
  set found [find_timing_paths {*}$arguments]
  if {![llength $found]} {
    error "b1: no $delay path in $scene to [get_full_name [lindex $to 0]]"
  }
  return [expr {[get_property [lindex $found 0] slack]}]
}

# 60 ps on the index loop, no miss elsewhere
proc timing_table {title} {
  global paths
  puts "b1: $title"
  puts [format "b1: %-44s %14s %14s" path "setup at SS" "hold at FF"]
  set misses {}
  foreach {name from to} $paths {
    set setup [slack max slow $from {} $to]
    set hold [slack min fast $from {} $to]
    puts [format "b1: %-44s %11.1f ps %11.1f ps" $name $setup $hold]
    if {$setup < ($name eq "index loop" ? 60.0 : 0.0) || $hold < 0.0} {
      lappend misses $name
    }
  }
  return $misses
}

# budgeted hold buffers
set hold_places [list \
  rst_n_sync [[dict get $choice S10] findITerm A] $f1 \
  ~stage_drop_pulse [[dict get $choice S9] findITerm A] $f1 \
  "S11 to S12" [[dict get $choice S12] findITerm B] $read_flop]
set budget [dict create rst_n_sync 2 ~stage_drop_pulse 2 "S11 to S12" 1]

proc hold_misses {} {
  global hold_places
  set misses {}
  foreach {label iterm endpoint} $hold_places {
    set value [slack min fast {} [sta_pin [$iterm getInst] [[$iterm getMTerm] getName]] [sta_pin $endpoint D]]
    puts [format "b1: hold at FF through %s, %.1f ps" $label $value]
    if {$value < 0} {
      lappend misses $label
    }
  }
  return $misses
}

if {$dry_run} {
  if {!$routed} {
    estimate_parasitics -placement
  }
  set misses [timing_table "changed paths before routing, [expr {$routed ? "A0 parasitics, new nets without wires" : "placement parasitics"}]"]
  puts "b1: paths that miss before routing: [expr {[llength $misses] ? [join $misses {, }] : "none"}]"
  hold_misses
}

# F1 on an ungated clock leaf
lassign [upstream [pin_net $f1 CLK]] port cells source
if {$port ne "clk" || ![llength $cells] || ![string match BUF* [master [lindex $cells 0]]]} {
  error "b1: F1's clock pin is on [[pin_net $f1 CLK] getName], not on a leaf of the clk tree\
    ([llength $cells] buffers[expr {$source eq "" ? "" : ", then [master $source] [$source getName]"}])"
}
puts "b1: F1's clock pin is on leaf [[pin_net $f1 CLK] getName], [llength $cells] buffers and inverters from clk"

if {$dry_run} {
  puts "b1: dry run ends before routing, nothing written"
  exit
}

# Wires of every changed net go, and only those nets are routed again. A0's fillers stay: they carry no
# metal, and A0's decaps keep their M1 within their own outline. Every other routed net is held as fixed
# shapes while the detailed router runs, in a scratch session (flow/route_scratch.tcl): with those nets open
# to the router, it stopped with DRT-1231 on the scan-enable pin of an untouched neighbour, and routing the
# neighbours' nets again did not converge within an hour. Clock nets are held in every session, also where their
# M1 or M2 wires cross a reconnected spare: the clock tree stays as A0 built it, wires included (a trial on
# run r07's sixth ECO database routed four clock nets again as such crossing nets).
proc route_changed {nets} {
  global block rewired
  set nets [lsort -unique $nets]
  set destroyed 0
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "b1: wires of $destroyed nets removed, [llength $nets] nets to route"
  global_route -end_incremental
  set work [file dirname $::env(DRC_REPORT)]
  set markers [route_in_scratch b1 $nets [dict keys $rewired] $work 1]
  puts "b1: detailed route left $markers markers"
  file delete $::env(ROUTE_SPEF)
  extract_written b1 $::env(ROUTE_SPEF)
}
set changed_nets $touched
route_changed $touched

# hold buffers only where FF misses
set buffers 0
while {[llength [set misses [hold_misses]]]} {
  global_route -start_incremental
  set touched {}
  foreach {label iterm endpoint} $hold_places {
    if {$label ni $misses} {
      continue
    }
    if {[dict get $budget $label] == 0} {
      error "b1: hold still misses through $label with its budget of buffers used"
    }
    dict incr budget $label -1
    lassign [centre [$iterm getInst]] x y
    lassign [take_spare BUFx2 $x $y] buffer distance
    $buffer setDoNotTouch 0
    set net [odb::dbNet_create $block b1_hold_[incr buffers]]
    move_pin [$buffer findITerm A] [$iterm getNet]
    move_pin [$buffer findITerm Y] $net
    move_pin $iterm $net
    count_check flag [incr flag_count]
    puts [format "b1: flag hold BUFx2    %-22s at %s, %.1f um from %s" [$buffer getName] [place $buffer] $distance $label]
  }
  frozen_check $before
  lappend changed_nets {*}$touched
  route_changed $touched
}

# new landings that reach past their pins
if {[correct_landings b1_landing $landings_before [file dirname $::env(DRC_REPORT)]]} {
  puts "b1: new landings still reach past their pins, and the XOR will show them on M1"
}
file delete $::env(ROUTE_SPEF)
extract_written b1 $::env(ROUTE_SPEF)

keep_m1 $landings_before $before

# The router may rip up and route again nets that B1 did not change, clock nets among them.
set wires_after [wires]
set others {}
set clocks {}
dict for {name shape} $wires_after {
  if {[dict exists $wires_before $name] && [dict get $wires_before $name] ne $shape && $name ni $changed_nets} {
    lappend others $name
    if {[[$block findNet $name] getSigType] eq "CLOCK"} {
      lappend clocks $name
    }
  }
}
puts "b1: the router changed the wires of [llength $others] nets that B1 did not change, [llength $clocks] of them\
  clock nets: [lrange $clocks 0 9]"
if {[llength $clocks]} {
  error "b1: the wires of [llength $clocks] clock nets changed, and the clock tree must stay as A0 built it"
}

# The nets that hold an M1 item, a via on M1 at its point or an M1 rectangle, that the other revision lacks at
# that place, whatever net holds it there, for the frozen check's exceptions (make b1-except). An unused A0
# landing kept as a patch counts, since a patch is not a via.
proc m1_shapes {shapes} {
  set found [dict create]
  dict for {key net_name} [m1_landings $shapes] {
    dict lappend found $key $net_name
  }
  dict for {net_name items} $shapes {
    foreach item $items {
      if {[llength $item] == 5 && [lindex $item 0] eq "M1"} {
        dict lappend found $item $net_name
      }
    }
  }
  return $found
}
set m1_before [m1_shapes $wires_before]
set m1_after [m1_shapes $wires_after]
set m1_nets {}
foreach {one other} [list $m1_after $m1_before $m1_before $m1_after] {
  dict for {rect names} $one {
    if {![dict exists $other $rect]} {
      lappend m1_nets {*}$names
    }
  }
}
set m1_nets [lsort -unique $m1_nets]
set stream [open [file dirname $::env(DRC_REPORT)]/b1_m1_nets.txt w]
puts $stream [join $m1_nets "\n"]
close $stream
puts "b1: [llength $m1_nets] nets differ from A0 in their M1 items, written to b1_m1_nets.txt"

# B1's route check (route_check in flow/b1_landings.tcl) over every net whose wires differ from A0's and every net
# that holds a changed M1 item: the scratch sessions' own check leaves out markers near its tile edges, and one
# such marker, at a landing moved in run r11, failed sign-off's routing check.
set check_nets $m1_nets
dict for {name shape} $wires_after {
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $shape} {
    lappend check_nets $name
  }
}
set check_nets [lsort -unique $check_nets]
set work [file dirname $::env(DRC_REPORT)]
write_names $work/b1_check_nets.txt $check_nets
set standing [route_check b1_final $check_nets {} $work]
if {[llength $standing]} {
  error "b1: [llength $standing] markers stand on the [llength $check_nets] nets that B1 changed, see\
    $work/b1_final_check_summary.txt"
}
puts "b1: route check of the [llength $check_nets] nets that B1 changed: no marker stands"

set misses [timing_table "changed paths, B1 routing extracted"]
close [open $::env(REPORT) w]
foreach {name from to} $paths {
  report_checks -path_delay max -scenes slow -from $from -to $to -fields {fanout cap slew} -digits 1 >> $::env(REPORT)
  report_checks -path_delay min -scenes fast -from $from -to $to -fields {fanout cap slew} -digits 1 >> $::env(REPORT)
}
if {[llength $misses]} {
  error "b1: [join $misses {, }] miss their timing after routing, see $::env(REPORT)"
}

set antennas [check_antennas]
if {$antennas} {
  error "b1: $antennas nets break the antenna rule after routing"
}
write_db $::env(OUTPUT)
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
puts "b1: [$f1 getName] holds SAMPLE_DROP; database $::env(OUTPUT), netlist $::env(NETLIST)"
