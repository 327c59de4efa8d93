# B1's new VIA12 landings whose M1 enclosure reaches past their pins, moved into the pins or routed again.
#
# The router's via-in-pin test skips the vertical overreach of an access point at the end of a pin's short
# horizontal bar next to the cell's side, so a few new landings there reach up to 11 nm past the bar (27 in
# build b1-4 of run r09). Each such via is first moved along its M2 track onto a part of the same pin that holds
# its enclosure, with a piece of M2 from the old place to the new. The router's checker then reads a written copy,
# and every net that a marker names gets its old wires back. The nets that are left are routed again in a scratch
# session in which the pins' ends where their vias landed are closed by M1 obstructions (flow/b1_scratch.tcl).
# Uses the procedures of flow/b1.tcl and flow/scratch_wires.tcl.

# new landings whose enclosure lies in no pin of their net and in no A0 landing, as a dict from key to net
proc landings_outside {landings_before} {
  global block
  set old_m1 [lmap key [dict keys $landings_before] {landing_m1 $key}]
  set outside [dict create]
  dict for {key net_name} [m1_landings [wires]] {
    if {[dict exists $landings_before $key]} {
      continue
    }
    set m1_rect [landing_m1 $key]
    set rects {}
    foreach iterm [[$block findNet $net_name] getITerms] {
      lappend rects {*}[pin_m1 $iterm]
    }
    if {![inside $m1_rect $rects] && ![inside $m1_rect $old_m1]} {
      dict set outside $key $net_name
    }
  }
  return $outside
}

# the pin rectangles of a net that a landing's enclosure overlaps
proc landing_rects {key net_name} {
  global block
  set m1_rect [landing_m1 $key]
  set found {}
  foreach iterm [[$block findNet $net_name] getITerms] {
    set rects [pin_m1 $iterm]
    if {[overlaps $m1_rect $rects]} {
      lappend found {*}$rects
    }
  }
  return $found
}

# rect less every rectangle of cuts, as a list of rectangles
proc subtract {rect cuts} {
  set pieces [list $rect]
  foreach cut $cuts {
    lassign $cut c0 d0 c1 d1
    set next {}
    foreach piece $pieces {
      lassign $piece x0 y0 x1 y1
      if {$c0 >= $x1 || $c1 <= $x0 || $d0 >= $y1 || $d1 <= $y0} {
        lappend next $piece
        continue
      }
      if {$c0 > $x0} {
        lappend next [list $x0 $y0 $c0 $y1]
      }
      if {$c1 < $x1} {
        lappend next [list $c1 $y0 $x1 $y1]
      }
      set a0 [expr {max($x0, $c0)}]
      set a1 [expr {min($x1, $c1)}]
      if {$d0 > $y0} {
        lappend next [list $a0 $y0 $a1 $d0]
      }
      if {$d1 < $y1} {
        lappend next [list $a0 $d1 $a1 $y1]
      }
    }
    set pieces $next
  }
  return $pieces
}

# The place on the same M2 track where the enclosure lies wholly in one of the pin's rectangles, nearest the
# landing and at most 60 nm away, or "" if there is none.
proc landing_move {key net_name} {
  lassign $key via x y
  lassign [landing_m1 $key] e0 f0 e1 f1
  set left [expr {$x - $e0}]
  set right [expr {$e1 - $x}]
  set below [expr {$y - $f0}]
  set above [expr {$f1 - $y}]
  set best ""
  foreach rect [landing_rects $key $net_name] {
    lassign $rect x0 y0 x1 y1
    if {$y - $below < $y0 || $y + $above > $y1 || $x1 - $x0 < $left + $right} {
      continue
    }
    set to [expr {min(max($x, $x0 + $left), $x1 - $right)}]
    if {$best eq "" || abs($to - $x) < abs($best - $x)} {
      set best $to
    }
  }
  if {$best eq "" || abs($best - $x) > 60} {
    return ""
  }
  return $best
}

proc write_names {path names} {
  set stream [open $path w]
  puts $stream [join $names "\n"]
  close $stream
}

# Moves the landings of outside that can move, by rewriting their nets' entries in a DEF of the block and
# writing those nets back. Returns the moved nets; their wires before the move stay in WORK/LABEL_before.def.
proc move_landings {label outside work} {
  set moves [dict create]
  dict for {key net_name} $outside {
    set to [landing_move $key $net_name]
    if {$to eq ""} {
      puts "$label: $key of $net_name has no place in its pin on its M2 track"
      continue
    }
    dict lappend moves $net_name [concat $key $to]
  }
  if {![dict size $moves]} {
    return {}
  }
  write_def $work/${label}_before.def
  set stream [open $work/${label}_before.def]
  set text [read $stream]
  close $stream
  dict for {net_name list} $moves {
    set start [string first "\n    - $net_name " $text]
    if {$start < 0} {
      error "$label: no entry for $net_name in $work/${label}_before.def"
    }
    set stop [string first ";" $text $start]
    set body [string range $text $start $stop]
    foreach move $list {
      lassign $move via x y to
      # a point written in full, or with * for a coordinate repeated from the point before
      set count [regsub -all "\\( $x $y \\) $via" $body "( $to $y ) $via" body]
      if {!$count} {
        set count [regsub -all "\\( $x \\* \\) $via" $body "( $to * ) $via" body]
      }
      if {!$count} {
        set count [regsub -all "\\( \\* $y \\) $via" $body "( $to $y ) $via" body]
      }
      if {!$count} {
        error "$label: no $via at $x $y in the entry of $net_name"
      }
      set body [string replace $body end end " NEW M2 ( $x $y ) ( $to $y ) ;"]
      puts "$label: $via of $net_name moved from $x $y to $to $y"
    }
    set text [string replace $text $start $stop $body]
  }
  set stream [open $work/${label}_moved.def w]
  puts -nonewline $stream $text
  close $stream
  write_names $work/${label}_moved.txt [dict keys $moves]
  write_back $label $work/${label}_moved.def $work/${label}_moved.txt
  return [dict keys $moves]
}

# the nets among names that the router's checker names in a marker, on a written copy
proc marked_nets {label names work} {
  global block
  write_db $work/${label}_check.odb
  write_names $work/${label}_checked.txt $names
  set report $work/${label}_check.rpt
  file delete $report
  set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
  if {[catch {exec env ODB=$work/${label}_check.odb NAMES=$work/${label}_checked.txt LABEL=$label REPORT=$report \
      THREADS=$threads openroad -threads $threads -no_init -no_splash -exit $::check_script \
      > $work/${label}_check.log 2>@1} message] || ![file exists $report]} {
    error "$label: the check of the moved landings failed ($message), see $work/${label}_check.log"
  }
  file delete $work/${label}_check.odb
  set stream [open $report]
  set text [read $stream]
  close $stream
  set marked {}
  foreach {-> name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\[ [ \\] ]} $name]]
    }
    if {$net eq "NULL"} {
      error "$label: the marker's net $name is not in the database"
    }
    if {[$net getName] in $names && [$net getName] ni $marked} {
      lappend marked [$net getName]
    }
  }
  puts "$label: the checker found [regexp -all {violation type} $text] markers, on [llength $marked] of the\
    [llength $names] moved nets: $marked"
  return $marked
}

# The M1 of each outside landing's enclosure that lies past its pin, one line "x0 y0 x1 y1" a rectangle, for
# the scratch session's obstructions.
proc write_closed {path outside} {
  set lines {}
  dict for {key net_name} $outside {
    foreach rect [subtract [landing_m1 $key] [landing_rects $key $net_name]] {
      lappend lines [join $rect]
    }
  }
  write_names $path [lsort -unique $lines]
}

proc correct_landings {label landings_before work} {
  global block
  file delete $work/${label}_closed.txt
  set closed [dict create]
  for {set round 1} {$round <= 3} {incr round} {
    set outside [landings_outside $landings_before]
    puts "$label: round $round: [dict size $outside] new landings reach past their pins"
    if {![dict size $outside]} {
      break
    }
    set moved [move_landings $label $outside $work]
    while {[llength $moved]} {
      set marked [marked_nets $label $moved $work]
      if {![llength $marked]} {
        break
      }
      write_names $work/${label}_reverted.txt $marked
      write_back $label $work/${label}_before.def $work/${label}_reverted.txt
      set kept {}
      foreach name $moved {
        if {$name ni $marked} {
          lappend kept $name
        }
      }
      set moved $kept
    }
    set outside [landings_outside $landings_before]
    if {![dict size $outside] || $round == 3} {
      break
    }
    set closed [dict merge $closed $outside]
    write_closed $work/${label}_closed.txt $closed
    set nets [lsort -unique [dict values $outside]]
    puts "$label: [llength $nets] nets routed again with [dict size $closed] pin ends closed: $nets"
    route_in_scratch $label $nets {} $work 1
  }
  file delete $work/${label}_closed.txt
  set outside [landings_outside $landings_before]
  puts "$label: [dict size $outside] new landings still reach past their pins:\
    [expr {[dict size $outside] ? [dict keys $outside] : "none"}]"
  return [dict size $outside]
}
