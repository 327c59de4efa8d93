# Routing of changed nets in a scratch session (flow/route_scratch.tcl), and writing its wires back into the
# database that the change started from, which keeps everything that a DEF does not carry.
set ::scratch_script [file join [file dirname [file normalize [info script]]] route_scratch.tcl]
set ::check_script [file join [file dirname [file normalize [info script]]] check_route.tcl]
set ::extract_script [file join [file dirname [file normalize [info script]]] extract_copy.tcl]
source [file join [file dirname [file normalize [info script]]] hold_wires.tcl]

# Extraction of the database as it stands, on a written copy in a session of its own (flow/extract_copy.tcl),
# and the result read for both timing corners. The copy is written beside the SPEF and removed afterwards.
proc extract_written {label spef} {
  set copy [file rootname $spef]_copy.odb
  set log [file rootname $spef]_extract.log
  write_db $copy
  if {[catch {exec env ODB=$copy RULES=$::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules SPEF=$spef \
      openroad -no_init -no_splash -exit $::extract_script > $log 2>@1} message] || ![file exists $spef]} {
    error "$label: extraction of a written copy failed ($message), see $log"
  }
  file delete $copy
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# hold_clocks: clock nets are never routed again, neither as crossing nets nor for a marker (B1). A caller may name
# in ::scratch_hook a file of its own steps for the scratch session (flow/route_scratch.tcl).
proc route_in_scratch {label changed cells work {hold_clocks 0}} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set changed [lsort -unique $changed]
  set libraries {}
  foreach library [[ord::get_db] getLibs] {
    lappend libraries [$library getName]
  }
  # the technology LEF first
  set technology [file rootname [file tail [glob $::env(FLOW_HOME)/platforms/asap7/lef/*_tech_*.lef]]]
  set libraries [concat $technology [lsearch -all -inline -not -exact $libraries $technology]]
  set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
  # Every net of two pins or more that has no wires is routed too: the incremental global route removes the wires
  # of nets whose pins a repair swapped, which run r07's ECO left unrouted (19 nets) when only the nets of new,
  # resized and moved cells were routed.
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getSigType] ni {POWER GROUND}
        && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getName] ni $changed} {
      lappend changed [$net getName]
      puts "$label: [$net getName] has no wires and is routed too"
    }
  }
  # The router does not hold its new wires to every rule against the held special wiring: on run r07 the ECO's
  # route reported no marker, and sign-off found 53 (end-of-line and corner spacing among them) between rerouted
  # and held nets. So after each session the router's own checker reads the written-back database, where every
  # net is a regular net again, in the windows that the rerouted nets cross. The nets that a marker names, held or
  # rerouted, are routed again together in the next session, at most four sessions.
  set cell_list $cells
  for {set session 1} {1} {incr session} {
    foreach name $changed {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    write_def $work/${label}_open.def
    set stream [open $work/${label}_changed.txt w]
    puts $stream [join $changed "\n"]
    close $stream
    set stream [open $work/${label}_cells.txt w]
    puts $stream [join [lsort -unique $cell_list] "\n"]
    close $stream
    set env_list [list FLOW_HOME=$::env(FLOW_HOME) LIBS=$libraries DEF=$work/${label}_open.def \
      CHANGED=$work/${label}_changed.txt CELLS=$work/${label}_cells.txt LABEL=$label \
      DRC_REPORT=$::env(DRC_REPORT) WIRES=$work/${label}_routed.def THREADS=$threads HOLD_CLOCKS=$hold_clocks \
      SCRATCH_HOOK=[expr {[info exists ::scratch_hook] ? $::scratch_hook : ""}]]
    puts "$label: routing [llength $changed] nets in scratch session $session, log $work/${label}_route_$session.log"
    if {[catch {exec env {*}$env_list openroad -threads $threads -no_init -no_splash -exit $::scratch_script \
        > $work/${label}_route_$session.log 2>@1} message]} {
      error "$label: scratch route failed ($message), see $work/${label}_route_$session.log"
    }
    set written [write_back $label $work/${label}_routed.def $work/${label}_changed.txt]
    set stream [open $::env(DRC_REPORT)]
    set text [read $stream]
    close $stream
    set router_markers [regexp -all {violation type} $text]
    # the check reads a written copy in a session of its own (flow/check_route.tcl)
    set report $work/${label}_check_$session.rpt
    write_db $work/${label}_check.odb
    set stream [open $work/${label}_written.txt w]
    puts $stream [join $written "\n"]
    close $stream
    file delete $report
    if {[catch {exec env ODB=$work/${label}_check.odb NAMES=$work/${label}_written.txt LABEL=$label REPORT=$report \
        THREADS=$threads openroad -threads $threads -no_init -no_splash -exit $::check_script \
        > $work/${label}_check_$session.log 2>@1} message] || ![file exists $report]} {
      error "$label: the check of the route failed ($message), see $work/${label}_check_$session.log"
    }
    file delete $work/${label}_check.odb
    set stream [open $report]
    set checked [regexp -all {violation type} [read $stream]]
    close $stream
    set stream [open $report]
    append text [read $stream]
    close $stream
    set markers [expr {$router_markers + $checked}]
    set opened {}
    set fixed_only 0
    foreach line [split $text "\n"] {
      if {![regexp {srcs:} $line]} {
        continue
      }
      set named 0
      foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
        # The report writes a name as the database holds it, brackets escaped (cp_mac\[15\]); a name found neither
        # so nor without the escapes stops the stage, since a net that its marker names must be routed again.
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          set net [$block findNet [string map {\\[ [ \\] ]} $name]]
        }
        if {$net eq "NULL"} {
          error "$label: scratch session $session: the marker's net $name is not in the database"
        }
        set name [$net getName]
        if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}
            && !($hold_clocks && [$net getSigType] eq "CLOCK")
            && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
          incr named
          if {$name ni $opened} {
            lappend opened $name
          }
        }
      }
      if {!$named} {
        incr fixed_only
      }
    }
    puts "$label: scratch session $session: $router_markers markers from the router, $checked from the check of\
      the written-back database, naming [llength $opened] signal nets; $fixed_only markers name no signal net"
    # On run r07's fourth ECO, three more sessions left the same 18 markers on the same 9 nets: a session that
    # names the same nets as the one before ends the route.
    if {!$markers || ![llength $opened] || $session >= 4 || [lsort -unique $opened] eq $changed} {
      return $markers
    }
    set changed [lsort -unique $opened]
    set cell_list {}
  }
}

# The router's checker (drt::check_drc) over the 40 um windows that the named nets' wires cross, on the database as
# it stands. A window of the whole die at once took over 46 GB on run r07's ECO database, and a 40 um window about
# 7 GB and under a minute at 4 threads. The checker also reports false markers, one net's end-of-line, spacing or
# width against itself, along lines every 7 global-routing cells (3.99 um) from the die's corner, wherever the
# window lies: on run r07's third ECO database it gave 292 markers in five windows where sign-off's routing check
# found 53 in the whole die, and on the fourth attempt's first route 563 of 581 markers lay within 45 nm of such a
# line. A marker with an edge within 45 nm of one is left out, at the risk of missing a true one there; sign-off's
# routing check judges the result. Writes the markers to report and returns their count.
proc check_windows {label names report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tile [expr {40 * $dbu}]
  set die [$block getDieArea]
  set grid [[$block getGCellGrid] getGridX]
  set origin [lindex $grid 0]
  set edge [expr {7 * ([lindex $grid 1] - [lindex $grid 0])}]
  set near [expr {45 * $dbu / 1000}]
  set grid [[$block getGCellGrid] getGridY]
  set origin_y [lindex $grid 0]
  set windows [dict create]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $item]} {
        set box [$item cget -shape]
        for {set i [expr {[$box xMin] / $tile}]} {$i <= [$box xMax] / $tile} {incr i} {
          for {set j [expr {[$box yMin] / $tile}]} {$j <= [$box yMax] / $tile} {incr j} {
            dict set windows $i,$j 1
          }
        }
      }
    }
  }
  set text ""
  set count 0
  set dropped 0
  set part [file rootname $report]_window.rpt
  foreach key [lsort [dict keys $windows]] {
    lassign [split $key ,] i j
    set x0 [expr {$i * $tile}]
    set y0 [expr {$j * $tile}]
    file delete $part
    drt::check_drc -output_file $part -box [list $x0 $y0 [expr {min($x0 + $tile, [$die xMax])}] \
      [expr {min($y0 + $tile, [$die yMax])}]]
    if {![file exists $part]} {
      error "$label: the check of window $key wrote no report"
    }
    set stream [open $part]
    set body [read $stream]
    close $stream
    foreach marker [regexp -all -inline {violation type:[^\n]*\n[^\n]*\n[^\n]*} $body] {
      if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $marker -> mx0 my0 mx1 my1]} {
        error "$label: a marker without its box: $marker"
      }
      set false 0
      foreach {value start} [list $mx0 $origin $mx1 $origin $my0 $origin_y $my1 $origin_y] {
        set rest [expr {(round($value * $dbu) - $start) % $edge}]
        if {min($rest, $edge - $rest) <= $near} {
          set false 1
        }
      }
      if {$false} {
        incr dropped
      } elseif {[string first $marker $text] < 0} {
        append text $marker "\n"
        incr count
      }
    }
  }
  set stream [open $report w]
  puts -nonewline $stream $text
  close $stream
  puts "$label: checked [dict size $windows] windows of 40 um: $count markers, $dropped left out on the checker's\
    tile lines, report $report"
  return $count
}

# The router writes a short stub of wire as a path of its own with an extension given, as in
# "NEW M2 ( 87780 12843 ) ( 87777 * 0 )". Written back after a path that ends at its first point, the database
# joins the two into one path, whose DEF reads "( 87780 * ) ( 87777 * 0 )": the database still extends the first
# segment by half a width past 87780, and the GDS streamed from that DEF does not, so run r07's fourth ECO
# database had 10 such ends on M2 missing from its GDS (sign-off lvs, gds/wires). Each stub no longer than half the
# layer's width is written as a patch (RECT) at its first point, which both readers take alike; the extractor drops
# patches, which such a stub, inside the extension of the wire it continues, does not need. Returns the tokens with
# the stubs rewritten.
proc stubs_as_patches {tokens index tech} {
  set out [lrange $tokens 0 $index]
  set count [llength $tokens]
  set i [expr {$index + 1}]
  while {$i < $count} {
    # one path: its layer and its items, up to the next NEW or the end of the routing
    set stop $i
    while {$stop < $count && [lindex $tokens $stop] ni {NEW + ;}} {
      incr stop
    }
    set path [lrange $tokens $i [expr {$stop - 1}]]
    set stub 0
    if {[regexp {^(\S+) \( (-?\d+) (-?\d+) (-?\d+ )?\) \( (-?\d+|\*) (-?\d+|\*) (-?\d+ )?\)$} $path -> layer x1 y1 e1 x2 y2 e2]
        && ($e1 ne "" || $e2 ne "")} {
      set x2 [expr {$x2 eq "*" ? $x1 : $x2}]
      set y2 [expr {$y2 eq "*" ? $y1 : $y2}]
      set half [expr {[[$tech findLayer $layer] getWidth] / 2}]
      set e1 [expr {$e1 eq "" ? $half : [string trim $e1]}]
      set e2 [expr {$e2 eq "" ? $half : [string trim $e2]}]
      if {abs($x2 - $x1) + abs($y2 - $y1) > $half} {
        # a longer path with an extension given reads alike joined or not; as a patch the extractor would drop it
        # (run r07's fifth ECO: 21 nets with partial parasitics)
      } elseif {$y1 == $y2 && $x1 != $x2} {
        set d [expr {$x2 > $x1 ? 1 : -1}]
        set a [expr {$x1 - $d * $e1}]
        set b [expr {$x2 + $d * $e2}]
        set rect [list [expr {min($a, $b) - $x1}] [expr {-$half}] [expr {max($a, $b) - $x1}] $half]
        set stub 1
      } elseif {$x1 == $x2 && $y1 != $y2} {
        set d [expr {$y2 > $y1 ? 1 : -1}]
        set a [expr {$y1 - $d * $e1}]
        set b [expr {$y2 + $d * $e2}]
        set rect [list [expr {-$half}] [expr {min($a, $b) - $y1}] $half [expr {max($a, $b) - $y1}]]
        set stub 1
      }
    }
    if {$stub} {
      lappend out $layer ( $x1 $y1 ) RECT ( {*}$rect )
    } else {
      lappend out {*}$path
    }
    if {$stop < $count} {
      lappend out [lindex $tokens $stop]
    }
    set i [expr {$stop + 1}]
  }
  return $out
}

# Writes the wires of the routed nets, read from the scratch session's DEF, back into the database, as the
# DEF reader would build them: a path for each ROUTED, FIXED or NEW, its points, vias and patches. Routing
# rules and tapers are not written back. Returns the nets written.
proc write_back {label def_path names_path} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set stream [open $names_path]
  set wanted [dict create]
  foreach name [split [string trim [read $stream]] "\n"] {
    dict set wanted $name 1
  }
  close $stream
  set text [def_nets $label $def_path]
  set written {}
  foreach {range} [regexp -all -indices -inline -line {^\s*- \S+} $text] {
    lassign $range first last
    regexp -- {-\s+(\S+)} [string range $text $first $last] -> name
    if {![dict exists $wanted $name]} {
      continue
    }
    set stop [string first ";" $text $last]
    set tokens [regexp -all -inline {\S+} [string map {( " ( " ) " ) "} [string range $text $last+1 $stop]]]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "$label: the scratch route has net $name, which the database lacks"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set index [lsearch -regexp $tokens {^(ROUTED|FIXED)$}]
    if {$index < 0 || [lindex $tokens $index-1] ne "+"} {
      error "$label: $name has no routing in $def_path"
    }
    set tokens [stubs_as_patches $tokens $index $tech]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set type [lindex $tokens $index]
    set count [llength $tokens]
    set x ""
    set y ""
    for {set i [expr {$index + 1}]} {$i < $count} {incr i} {
      set token [lindex $tokens $i]
      switch -- $token {
        + - ";" {
          break
        }
        NEW {
          continue
        }
        TAPER {
          continue
        }
        TAPERRULE - STYLE - MASK {
          incr i
          continue
        }
        RECT {
          lassign [lrange $tokens $i+2 $i+5] x1 y1 x2 y2
          $encoder addRect $x1 $y1 $x2 $y2
          incr i 6
          continue
        }
        ( {
          set close [lsearch -start $i $tokens )]
          set values [lrange $tokens $i+1 $close-1]
          lassign $values px py ext
          if {$px ne "*"} {
            set x $px
          }
          if {$py ne "*"} {
            set y $py
          }
          if {[catch {
            if {$ext eq ""} {
              $encoder addPoint $x $y
            } else {
              $encoder addPoint $x $y $ext
            }
          } message]} {
            error "$label: $name has a point ($values) that cannot be written: $message"
          }
          set i $close
          continue
        }
      }
      if {[lindex $tokens $i-1] in {ROUTED FIXED NEW}} {
        set layer [$tech findLayer $token]
        if {$layer eq "NULL"} {
          error "$label: $name names an unknown layer $token"
        }
        $encoder newPath $layer $type
        set x ""
        set y ""
        continue
      }
      if {$token in {N S E W FN FS FE FW}} {
        continue
      }
      set via [$tech findVia $token]
      if {$via ne "NULL"} {
        $encoder addTechVia $via
        continue
      }
      set via [$block findVia $token]
      if {$via ne "NULL"} {
        $encoder addVia $via
        continue
      }
      error "$label: $name has a routing item $token that is no layer, via or patch"
    }
    $encoder end
    lappend written $name
  }
  foreach name [dict keys $wanted] {
    if {$name ni $written} {
      error "$label: no routing for $name in $def_path"
    }
  }
  puts "$label: wires of [llength $written] nets written back from the scratch route"
  return $written
}
