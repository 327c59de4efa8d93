# Holding the wires of every net that a change does not touch. The router rips up and routes again any
# regular net in a region it works on, and it stopped on a pin of such an untouched neighbour with DRT-1231.
# A special net's wires are fixed shapes to the router, which neither routes nor moves them. So each held
# net gets its routed shapes copied as special wires and is marked special for the detailed route only;
# afterwards the copies go and the net is a regular net again, with its own wires as they were. The router
# also reads the global route's guides of every net and stops with DRT-0218 where a special net's guides
# reach pins that it no longer routes, so a held net's guides are removed; they are not restored, since no
# later step reads the guides of a routed net.
#
# The wire path iterator gives a net's segments and vias but not its patches (RECT), and the router's own
# patches are part of nearly every routed net. On run r07's sixth ECO attempt sign-off found a corner-spacing
# marker on M2 between a rerouted net's wire and such a patch of a held net (u_limiter/_13820_, a patch 23 nm
# long beside a via), which the router had not been given. So each held net's patches are read from the DEF
# that the session was read from (def_path) and held as special boxes too.
# The NETS section of a DEF file, from its NETS line up to its END NETS line.
proc def_nets {label def_path} {
  set stream [open $def_path]
  set text [read $stream]
  close $stream
  set start [string first "\nNETS " $text]
  set end [string first "\nEND NETS" $text $start]
  if {$start < 0 || $end < 0} {
    error "$label: no NETS section in $def_path"
  }
  return [string range $text $start $end]
}

proc def_patches {def_path} {
  set patches [dict create]
  set name ""
  foreach line [split [def_nets hold_wires $def_path] "\n"] {
    if {[regexp {^\s*-\s+(\S+)} $line -> found]} {
      set name $found
    }
    if {[string first RECT $line] < 0} {
      continue
    }
    # a patch after a tapered wire reads "NEW M2 TAPER ( x y ) RECT ( ... )"
    if {![regexp {(\S+)(?: TAPER| TAPERRULE \S+)? \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line \
        -> layer x y x0 y0 x1 y1]} {
      error "hold_wires: a patch that cannot be read in $def_path: $line"
    }
    dict lappend patches $name [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
  }
  return $patches
}

proc hold_wires {changed def_path} {
  set tech [[ord::get_db] getTech]
  set patches [def_patches $def_path]
  set patch_count 0
  set block [ord::get_db_block]
  set skip [dict create]
  foreach name $changed {
    dict set skip $name 1
  }
  set held {}
  set shapes 0
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $skip [$net getName]]} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $item]} {
        set box [$item cget -shape]
        if {[$box isVia]} {
          set point [$item cget -point]
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getVia]
          }
          odb::dbSBox_create $swire $via [$point getX] [$point getY] STRIPE
        } else {
          # an explicit direction, so that the router reads the box as it is, ends not extended
          set horizontal [expr {[$box xMax] - [$box xMin] >= [$box yMax] - [$box yMin]}]
          odb::dbSBox_create $swire [$item cget -layer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            STRIPE [expr {$horizontal ? 1 : 2}]
        }
        incr shapes
      }
    }
    if {[dict exists $patches [$net getName]]} {
      foreach patch [dict get $patches [$net getName]] {
        lassign $patch layer x0 y0 x1 y1
        if {[$tech findLayer $layer] eq "NULL"} {
          error "hold_wires: a patch of [$net getName] on an unknown layer $layer"
        }
        set horizontal [expr {$x1 - $x0 >= $y1 - $y0}]
        odb::dbSBox_create $swire [$tech findLayer $layer] $x0 $y0 $x1 $y1 STRIPE [expr {$horizontal ? 1 : 2}]
        incr patch_count
      }
    }
    $net clearGuides
    $net setSpecial
    lappend held $net
  }
  puts "hold_wires: [llength $held] nets held with $shapes shapes and $patch_count patches, [llength $changed] nets\
    left to the router"
  return $held
}

proc release_wires {held} {
  foreach net $held {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
  }
  puts "release_wires: [llength $held] nets regular again"
}

