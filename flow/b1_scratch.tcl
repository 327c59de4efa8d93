# B1's own steps in the scratch route (flow/route_scratch.tcl sources this file as its SCRATCH_HOOK).
#
# B1 keeps A0's M1 drawing. The router lands a VIA12 wherever the via's M1 enclosure (18 x 22 nm) passes the
# design rules, which includes the ends of a pin's bar: build b1-1 of run r08 had 74 new landings reaching up to
# 11 nm past their pins, and so 74 new M1 shapes. With M1 named as the via-in-pin layer, the router's pin access
# keeps only vias whose M1 enclosure lies wholly inside the pin's own shapes, so that a new landing adds no M1. The
# same range goes to the pin access that precedes the global route, so that both routers see the same access points.
# Landings that A0 had and the new route no longer uses are kept as M1 patches by flow/b1.tcl.
set ::b1_via_in_pin {-via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1}

rename route_again route_again_any_via
proc route_again {label drc_report {options {}}} {
  return [route_again_any_via $label $drc_report [concat $options $::b1_via_in_pin]]
}

# Pin ends where an earlier route landed a via that reached past the pin (flow/b1_landings.tcl) are closed by M1
# obstructions over the part of that via's enclosure outside the pin, so that pin access finds another place.
proc scratch_before_route {changed held} {
  set closed [file join [file dirname $::env(DEF)] $::env(LABEL)_closed.txt]
  if {[file exists $closed]} {
    set block [ord::get_db_block]
    set m1 [[[ord::get_db] getTech] findLayer M1]
    set stream [open $closed]
    set count 0
    foreach line [split [string trim [read $stream]] "\n"] {
      lassign $line x0 y0 x1 y1
      odb::dbObstruction_create $block $m1 $x0 $y0 $x1 $y1
      incr count
    }
    close $stream
    puts "$::env(LABEL): $count M1 obstructions close pin ends"
  }
  pin_access {*}$::b1_via_in_pin
}
