# B1's new VIA12 landings whose M1 enclosure reaches past their pins, moved into the pins or routed again.
#
# The router's via-in-pin test skips the vertical overreach of an access point at the end of a pin's short
# horizontal bar next to the cell's side, so a few new landings there reach up to 11 nm past the bar (27 in
# build b1-4 of run r09). Each such via is moved along its M2 track onto a part of the same pin that holds its
# enclosure, with a piece of M2 from the old place to the new, but only to a place where that M2 and the via's cut
# keep the kit's M2 and V1 rules to every shape of another net around them (move_clear). The router's checker then
# reads a written copy in windows around the moves, in passes whose tile edges differ (route_check), and every net
# that a standing marker names gets its old wires back. The nets that are left are routed again in a scratch session in which the pins' ends where their
# vias landed are closed by M1 obstructions (flow/b1_scratch.tcl).
# Uses the procedures of flow/b1.tcl and flow/scratch_wires.tcl.
set ::b1_check_script [file join [file dirname [file normalize [info script]]] b1_check.tcl]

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

# A via's box on a layer, as offsets {x0 y0 x1 y1} from its origin.
proc via_box {name layer} {
  set via [[[ord::get_db] getTech] findVia $name]
  foreach box [$via getBoxes] {
    set on [$box getTechLayer]
    if {$on ne "NULL" && [$on getName] eq $layer} {
      return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return ""
}

# The M2 shapes and V1 cuts of every net that lie within reach of one of the points, as a list of
# {net layer x0 y0 x1 y1}: wires and vias from the wire paths, the supply nets' followpins on M2, and the router's
# patches on M2 (RECT items) from def_path, a DEF of the block as it stands, since the path iterator leaves them
# out and the wire decoder gives no rectangle to Tcl.
proc shapes_around {points reach def_path} {
  global block
  set cell 1000
  set cells [dict create]
  foreach point $points {
    lassign $point x y
    for {set i [expr {($x - $reach) / $cell}]} {$i <= ($x + $reach) / $cell} {incr i} {
      for {set j [expr {($y - $reach) / $cell}]} {$j <= ($y + $reach) / $cell} {incr j} {
        dict set cells $i,$j 1
      }
    }
  }
  set vias [dict create]
  set found {}
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set boxes {}
    if {[$net isSpecial]} {
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M2"} {
            lappend boxes [list M2 [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
          }
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set paths [odb::dbWirePathItr]
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $item]} {
          set box [$item cget -shape]
          if {[$box isVia]} {
            set name [[$box getTechVia] getName]
            if {![dict exists $vias $name]} {
              dict set vias $name [list [via_box $name M2] [via_box $name V1]]
            }
            set point [$item cget -point]
            set x [$point getX]
            set y [$point getY]
            foreach layer {M2 V1} offsets [dict get $vias $name] {
              if {$offsets ne ""} {
                lassign $offsets a0 b0 a1 b1
                lappend boxes [list $layer [expr {$x + $a0}] [expr {$y + $b0}] [expr {$x + $a1}] [expr {$y + $b1}]]
              }
            }
          } elseif {[[$item cget -layer] getName] eq "M2"} {
            lappend boxes [list M2 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    set name [$net getName]
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      set near 0
      for {set i [expr {$x0 / $cell}]} {$i <= $x1 / $cell && !$near} {incr i} {
        for {set j [expr {$y0 / $cell}]} {$j <= $y1 / $cell} {incr j} {
          if {[dict exists $cells $i,$j]} {
            set near 1
            break
          }
        }
      }
      if {$near} {
        lappend found [list $name {*}$box]
      }
    }
  }
  set stream [open $def_path]
  set text [read $stream]
  close $stream
  foreach {match x y a0 b0 a1 b1} [regexp -all -inline {M2 \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $text] {
    if {![dict exists $cells [expr {$x / $cell}],[expr {$y / $cell}]]} {
      continue
    }
    set start [string first $match $text]
    while {$start >= 0} {
      set entry [string last "\n    - " $text $start]
      regexp {^\S+} [string range $text [expr {$entry + 7}] [expr {$entry + 400}]] name
      set patch [list $name M2 [expr {$x + $a0}] [expr {$y + $b0}] [expr {$x + $a1}] [expr {$y + $b1}]]
      if {$patch ni $found} {
        lappend found $patch
      }
      set start [string first $match $text [expr {$start + 1}]]
    }
  }
  return $found
}

# Whether two boxes break the kit's rules between shapes of two nets, on M2: 18 nm of spacing where they run side
# by side, 31 nm end to end (every M2 end here is an end of line, 18 nm wide), corner to corner 20 nm in both
# directions, and the end-of-line keepout of 31 nm ahead and 12.5 nm aside; on V1, 18 nm between cuts.
proc breaks_rules {layer a b} {
  lassign $a x0 y0 x1 y1
  lassign $b c0 d0 c1 d1
  set gx [expr {max($c0 - $x1, $x0 - $c1)}]
  set gy [expr {max($d0 - $y1, $y0 - $d1)}]
  if {$layer eq "V1"} {
    return [expr {hypot(max($gx, 0), max($gy, 0)) < 18}]
  }
  if {$gx < 0 && $gy < 0} {
    return 1
  }
  if {$gy < 0} {
    return [expr {$gx < 31}]
  }
  if {$gx < 0} {
    return [expr {$gy < 18}]
  }
  return [expr {($gx < 20 && $gy < 20) || ($gx < 31 && 2 * $gy < 25)}]
}

# The shapes of another net that a landing moved from x to to on its track would come too close to, where its old
# place kept clear of them: the M2 from the old place to the new (both enclosures and the piece between), and the
# new cut. The old place is taken as it is, since the router drew it and sign-off judges it.
proc move_clear {key net_name to shapes} {
  lassign $key via x y
  lassign [via_box $via M2] a0 b0 a1 b1
  lassign [via_box $via V1] c0 d0 c1 d1
  set old_m2 [list [expr {$x + $a0}] [expr {$y + $b0}] [expr {$x + $a1}] [expr {$y + $b1}]]
  set new_m2 [list [expr {min($x, $to) + $a0}] [expr {$y + $b0}] [expr {max($x, $to) + $a1}] [expr {$y + $b1}]]
  set old_cut [list [expr {$x + $c0}] [expr {$y + $d0}] [expr {$x + $c1}] [expr {$y + $d1}]]
  set new_cut [list [expr {$to + $c0}] [expr {$y + $d0}] [expr {$to + $c1}] [expr {$y + $d1}]]
  set broken {}
  foreach shape $shapes {
    lassign $shape name layer
    set box [lrange $shape 2 5]
    if {$name eq $net_name} {
      continue
    }
    if {$layer eq "M2"} {
      set new $new_m2
      set old $old_m2
    } else {
      set new $new_cut
      set old $old_cut
    }
    if {[breaks_rules $layer $new $box] && ![breaks_rules $layer $old $box]} {
      lappend broken "$name $layer $box"
    }
  }
  return $broken
}

# The place on the same M2 track where the enclosure lies wholly in one of the pin's rectangles and whose M2 and cut
# keep clear of other nets (move_clear), nearest the landing and at most 60 nm away, or "" if there is none. The
# places tried are the nearest in each rectangle and then every 9 nm further on, to the rectangle's end.
proc landing_move {label key net_name shapes} {
  lassign $key via x y
  lassign [landing_m1 $key] e0 f0 e1 f1
  set left [expr {$x - $e0}]
  set right [expr {$e1 - $x}]
  set below [expr {$y - $f0}]
  set above [expr {$f1 - $y}]
  set places {}
  foreach rect [landing_rects $key $net_name] {
    lassign $rect x0 y0 x1 y1
    if {$y - $below < $y0 || $y + $above > $y1 || $x1 - $x0 < $left + $right} {
      continue
    }
    set low [expr {$x0 + $left}]
    set high [expr {$x1 - $right}]
    set to [expr {min(max($x, $low), $high)}]
    set step [expr {$to > $x ? 9 : -9}]
    while {$to >= $low && $to <= $high && abs($to - $x) <= 60} {
      lappend places $to
      incr to $step
    }
  }
  foreach to [lsort -integer -unique $places] {
    lappend order [list [expr {abs($to - $x)}] $to]
  }
  if {![info exists order]} {
    return ""
  }
  foreach place [lsort -index 0 -integer [lsort -index 1 -integer $order]] {
    set to [lindex $place 1]
    set broken [move_clear $key $net_name $to $shapes]
    if {![llength $broken]} {
      return $to
    }
    puts "$label: $key of $net_name not moved to $to: too close to [join $broken {, }]"
  }
  return ""
}

proc write_names {path names} {
  set stream [open $path w]
  puts $stream [join $names "\n"]
  close $stream
}

# Moves the landings of outside that can move, by rewriting their nets' entries in a DEF of the block and
# writing those nets back. Returns the moved nets; their wires before the move stay in WORK/LABEL_before.def.
proc move_landings {label outside work} {
  global block
  set moves [dict create]
  write_def $work/${label}_before.def
  set points [lmap key [dict keys $outside] {lrange $key 1 2}]
  set shapes [shapes_around $points 200 $work/${label}_before.def]
  puts "$label: [llength $shapes] M2 shapes and V1 cuts within 200 nm of the [llength $points] landings"
  dict for {key net_name} $outside {
    set to [landing_move $label $key $net_name $shapes]
    if {$to eq ""} {
      puts "$label: $key of $net_name has no place in its pin on its M2 track that keeps clear of other nets"
      continue
    }
    dict lappend moves $net_name [concat $key $to]
    # a window of 4 um around the move, for the route check
    set die [$block getDieArea]
    set reach [expr {2 * [$block getDbUnitsPerMicron]}]
    lassign $key via x y
    dict lappend ::landing_windows $net_name [list [expr {max(min($x, $to) - $reach, 0)}] [expr {max($y - $reach, 0)}] \
      [expr {min(max($x, $to) + $reach, [$die xMax])}] [expr {min($y + $reach, [$die yMax])}]]
  }
  if {![dict size $moves]} {
    return {}
  }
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

# A marker's box in database units.
proc marker_box {marker dbu} {
  if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $marker -> x0 y0 x1 y1]} {
    error "b1: a marker without its box: $marker"
  }
  return [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
}

# The least distance of a box's edges to the tile edges of a pass whose tiles start at origin {x y} and measure
# edges {x y}.
proc edge_distance {box origin edges} {
  lassign $box x0 y0 x1 y1
  lassign $origin ox oy
  lassign $edges edge_x edge_y
  set least {}
  foreach value [list $x0 $x1] {
    set rest [expr {($value - $ox) % $edge_x}]
    lappend least [expr {min($rest, $edge_x - $rest)}]
  }
  foreach value [list $y0 $y1] {
    set rest [expr {($value - $oy) % $edge_y}]
    lappend least [expr {min($rest, $edge_y - $rest)}]
  }
  return [tcl::mathfunc::min {*}$least]
}

proc box_within {box windows} {
  lassign $box x0 y0 x1 y1
  foreach window $windows {
    lassign $window a0 b0 a1 b1
    if {$x0 >= $a0 && $y0 >= $b0 && $x1 <= $a1 && $y1 <= $b1} {
      return 1
    }
  }
  return 0
}

# The markers of passes 1 and 2 that lie near the tile edges of both, as 4 um windows around them.
proc markers_again {markers origins edges near dbu die} {
  set again {}
  foreach marker [lsort -unique [concat [dict get $markers 1] [dict get $markers 2]]] {
    set box [marker_box $marker $dbu]
    if {[edge_distance $box [dict get $origins 1] $edges] <= $near
        && [edge_distance $box [dict get $origins 2] $edges] <= $near} {
      lassign $box x0 y0 x1 y1
      lassign $die die_x die_y
      lappend again [list [expr {max($x0 - 2 * $dbu, 0)}] [expr {max($y0 - 2 * $dbu, 0)}] \
        [expr {min($x1 + 2 * $dbu, $die_x)}] [expr {min($y1 + 2 * $dbu, $die_y)}]]
    }
  }
  return [lsort -unique $again]
}

# The verdict on each pass's markers (a dict from pass to markers): a marker stands unless it lies within near of
# the tile edges of the pass that reported it and is absent from another pass that checked its place (passes 1 and
# 2 every window, passes 3 and 4 the windows again) in which it lies further from the tile edges. Returns the
# standing markers and the summary lines.
proc route_verdicts {markers again origins edges near dbu} {
  set standing {}
  set summary {}
  foreach pass [lsort [dict keys $markers]] {
    set count 0
    set dropped {}
    foreach marker [dict get $markers $pass] {
      set box [marker_box $marker $dbu]
      set here [edge_distance $box [dict get $origins $pass] $edges]
      set reason ""
      if {$here <= $near} {
        foreach other [lsort [dict keys $markers]] {
          if {$other == $pass || ($other > 2 && ![box_within $box $again])} {
            continue
          }
          set there [edge_distance $box [dict get $origins $other] $edges]
          if {$there > $near && $marker ni [dict get $markers $other]} {
            set reason "$here nm from pass $pass's tile edges, absent from pass $other, where it lies $there nm from them"
            break
          }
        }
      }
      if {$reason ne ""} {
        lappend dropped "$marker: $reason"
        continue
      }
      incr count
      if {$marker ni $standing} {
        lappend standing $marker
      }
    }
    lappend summary "pass $pass: [llength [dict get $markers $pass]] markers, [llength $dropped] dropped as false,\
      $count standing"
    foreach line $dropped {
      lappend summary "  dropped $line"
    }
  }
  lappend summary "standing: [llength $standing] markers"
  foreach marker $standing {
    lappend summary "  $marker"
  }
  return [list $standing $summary]
}

# B1's route check: the router's checker over the 40 um windows that the named nets' wires cross (or over the
# given windows, in database units), on a written copy, in passes whose tile edges lie half a tile (1.995 um)
# apart (flow/b1_check.tcl): pass 1 on the global-routing grid, pass 2 with its origin moved in x and y. Markers
# within 100 nm of the tile edges of both passes (near one pass's edges in x and the other's in y) are checked
# again in 4 um windows by passes 3 and 4, which move the origin in x alone and in y alone. A marker stands unless
# it lies within 100 nm of the tile edges of the pass that reported it and is absent from another pass that
# checked its place and in which it lies more than 100 nm from the tile edges (route_verdicts). Writes the
# standing markers to WORK/LABEL_check.rpt, and each pass's count and every dropped marker with its reason to
# WORK/LABEL_check_summary.txt. Returns the standing markers, one line each.
proc route_check {label names windows work} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set near [expr {100 * $dbu / 1000}]
  set grid [$block getGCellGrid]
  lassign [$grid getGridPatternX 0] origin_x -> step_x
  lassign [$grid getGridPatternY 0] origin_y -> step_y
  set edges [list [expr {7 * $step_x}] [expr {7 * $step_y}]]
  set half_x [expr {7 * $step_x / 2}]
  set half_y [expr {7 * $step_y / 2}]
  set origins [dict create 1 [list $origin_x $origin_y] 2 [list [expr {$origin_x - $half_x}] [expr {$origin_y - $half_y}]] \
    3 [list [expr {$origin_x - $half_x}] $origin_y] 4 [list $origin_x [expr {$origin_y - $half_y}]]]
  write_db $work/${label}_check.odb
  write_names $work/${label}_checked.txt $names
  write_names $work/${label}_windows.txt $windows
  set markers [dict create]
  set again {}
  foreach pass {1 2 3 4} {
    if {$pass == 3} {
      set again [markers_again $markers $origins $edges $near $dbu [list [$die xMax] [$die yMax]]]
      if {![llength $again]} {
        break
      }
      write_names $work/${label}_windows_again.txt $again
    }
    set report $work/${label}_pass$pass.rpt
    file delete $report
    if {$pass <= 2} {
      set inputs [list NAMES=$work/${label}_checked.txt WINDOWS=$work/${label}_windows.txt]
    } else {
      set inputs [list NAMES= WINDOWS=$work/${label}_windows_again.txt]
    }
    set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
    if {[catch {exec env ODB=$work/${label}_check.odb {*}$inputs PASS=$pass REPORT=$report THREADS=$threads \
        openroad -threads $threads -no_init -no_splash -exit $::b1_check_script > $work/${label}_pass$pass.log 2>@1} \
        message] || ![file exists $report]} {
      error "$label: pass $pass of the route check failed ($message), see $work/${label}_pass$pass.log"
    }
    dict set markers $pass [read_pass_report $report $pass [dict get $origins $pass]]
  }
  file delete $work/${label}_check.odb
  lassign [route_verdicts $markers $again $origins $edges $near $dbu] standing summary
  write_names $work/${label}_check_summary.txt $summary
  write_names $work/${label}_check.rpt $standing
  puts "$label: route check of [llength $names] nets and [llength $windows] windows:\
    [join [lsearch -all -inline $summary {pass *}] {; }]; [llength $standing] standing, see $work/${label}_check_summary.txt"
  return $standing
}

# The markers of a pass's report (flow/b1_check.tcl), which must name the pass and its tile origin on every line.
proc read_pass_report {report pass origin} {
  set stream [open $report]
  set lines [split [string trim [read $stream]] "\n"]
  close $stream
  set found {}
  foreach line $lines {
    if {![regexp {^pass (\d) origin (-?\d+) (-?\d+) (violation type:.*bbox = \([-0-9.]+, [-0-9.]+\) - \([-0-9.]+, [-0-9.]+\).*)$} \
        $line -> read_pass ox oy marker] || $read_pass != $pass || [list $ox $oy] ne $origin} {
      error "b1: an unread line in $report: $line"
    }
    lappend found $marker
  }
  return $found
}

# the nets among names that a standing marker of the route check names, in the windows around their moves
proc marked_nets {label names work} {
  global block
  set windows {}
  foreach name $names {
    lappend windows {*}[dict get $::landing_windows $name]
  }
  set standing [route_check $label {} [lsort -unique $windows] $work]
  set marked {}
  foreach {-> name} [regexp -all -inline {net:(\S+)} [join $standing "\n"]] {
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
  puts "$label: [llength $standing] markers stand, on [llength $marked] of the [llength $names] moved nets: $marked"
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
  set ::landing_windows [dict create]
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
