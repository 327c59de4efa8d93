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

proc scratch_before_route {changed held} {
  pin_access {*}$::b1_via_in_pin
}
