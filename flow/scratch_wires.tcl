# Routing of changed nets in a scratch session (flow/route_scratch.tcl), and writing its wires back into the
# database that the change started from, which keeps everything that a DEF does not carry.
set ::scratch_script [file join [file dirname [file normalize [info script]]] route_scratch.tcl]

proc route_in_scratch {label changed cells work} {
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
  # Held nets that a marker names are routed again in the next session, at most three sessions.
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
    puts $stream [join [lsort -unique $cells] "\n"]
    close $stream
    set env_list [list FLOW_HOME=$::env(FLOW_HOME) LIBS=$libraries DEF=$work/${label}_open.def \
      CHANGED=$work/${label}_changed.txt CELLS=$work/${label}_cells.txt LABEL=$label \
      DRC_REPORT=$::env(DRC_REPORT) WIRES=$work/${label}_routed.def THREADS=$threads]
    puts "$label: routing [llength $changed] nets in scratch session $session, log $work/${label}_route_$session.log"
    if {[catch {exec env {*}$env_list openroad -threads $threads -no_init -no_splash -exit $::scratch_script \
        > $work/${label}_route_$session.log 2>@1} message]} {
      error "$label: scratch route failed ($message), see $work/${label}_route_$session.log"
    }
    set written [write_back $label $work/${label}_routed.def $work/${label}_changed.txt]
    set stream [open $::env(DRC_REPORT)]
    set text [read $stream]
    close $stream
    set markers [regexp -all {violation type} $text]
    set opened {}
    foreach {-> name} [regexp -all -inline {net:(\S+)} $text] {
      set net [$block findNet $name]
      if {$name ni $written && $name ni $opened && $net ne "NULL" && ![$net isSpecial]} {
        lappend opened $name
      }
    }
    puts "$label: scratch session $session left $markers markers, naming [llength $opened] held nets"
    if {!$markers || ![llength $opened] || $session >= 3} {
      return $markers
    }
    set changed [lsort -unique [concat $written $opened]]
  }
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
  set stream [open $def_path]
  set text [read $stream]
  close $stream
  set start [string first "\nNETS " $text]
  set end [string first "\nEND NETS" $text $start]
  if {$start < 0 || $end < 0} {
    error "$label: no NETS section in $def_path"
  }
  set text [string range $text $start $end]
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
