# Holding the wires of every net that a change does not touch. The router rips up and routes again any
# regular net in a region it works on, and it stopped on a pin of such an untouched neighbour with DRT-1231.
# A special net's wires are fixed shapes to the router, which neither routes nor moves them. So each held
# net gets its routed shapes copied as special wires and is marked special for the detailed route only;
# afterwards the copies go and the net is a regular net again, with its own wires as they were. The router
# also reads the global route's guides of every net and stops with DRT-0218 where a special net's guides
# reach pins that it no longer routes, so a held net's guides are removed; they are not restored, since no
# later step reads the guides of a routed net.
proc hold_wires {changed} {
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
    $net clearGuides
    $net setSpecial
    lappend held $net
  }
  puts "hold_wires: [llength $held] nets held with $shapes shapes, [llength $changed] nets left to the router"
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

