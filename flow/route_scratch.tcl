# Detailed route of the nets that an ECO or a metal-only change touched, in a scratch session of its own.
# The session is read from the libraries' LEF and the changed design's DEF, since the router crashed
# (signal 11 in its access-point update) in a session read from the routed database. Every other routed
# net is held as fixed shapes (flow/hold_wires.tcl). The routed nets' wires are written as a list of wire
# codes, which flow/scratch_wires.tcl writes back into the database that the change started from.
#
# Inputs: FLOW_HOME, LIBS (the libraries' names, each the name of its LEF), DEF, CHANGED (a file of net
# names, rewritten with the nets routed), CELLS (a file of the changed cells' names), LABEL, DRC_REPORT,
# WIRES (the routed DEF, output), THREADS.
source [file dirname [info script]]/route_again.tcl
source [file dirname [info script]]/hold_wires.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set label $::env(LABEL)
foreach library $::env(LIBS) {
  read_lef $platform/lef/$library.lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set_thread_count $::env(THREADS)
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

set stream [open $::env(CHANGED)]
set changed [lsort -unique [split [string trim [read $stream]] "\n"]]
close $stream
foreach name $changed {
  if {[$block findNet $name] eq "NULL"} {
    error "$label: no net $name in $::env(DEF)"
  }
}

# A caller's own steps for this session, from the file SCRATCH_HOOK: it may turn off the crossing nets below
# (::scratch_crossing) and define scratch_before_route, called with the nets to route and the held nets just
# before the route.
set ::scratch_crossing 1
if {[info exists ::env(SCRATCH_HOOK)] && $::env(SCRATCH_HOOK) ne ""} {
  source $::env(SCRATCH_HOOK)
}

# A wire that runs on M2, or comes down to M1, over a changed cell can take every access to its pins:
# on run r06's database B1's route left a short on M2 between such a held net and a changed net at a spare
# cell. Those nets are routed again with the changed ones.
set tile 5000
set boxes [dict create]
set stream [open $::env(CELLS)]
set cell_names [lsort -unique [split [string trim [read $stream]] "\n"]]
close $stream
set cells 0
foreach name $cell_names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "$label: no cell $name in $::env(DEF)"
  }
  set box [$inst getBBox]
  for {set i [expr {[$box xMin] / $tile}]} {$i <= [$box xMax] / $tile} {incr i} {
    for {set j [expr {[$box yMin] / $tile}]} {$j <= [$box yMax] / $tile} {incr j} {
      dict lappend boxes $i,$j [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  incr cells
}
# With HOLD_CLOCKS set (B1, whose clock tree stays as A0 built it), clock nets are never routed again.
set hold_clocks [expr {[info exists ::env(HOLD_CLOCKS)] && $::env(HOLD_CLOCKS)}]
set path [odb::dbWirePath]
set item [odb::dbWirePathShape]
set crossing {}
foreach net [$block getNets] {
  if {!$::scratch_crossing || [$net isSpecial] || [$net getWire] eq "NULL" || [$net getName] in $changed
      || $hold_clocks && [$net getSigType] eq "CLOCK"} {
    continue
  }
  set paths [odb::dbWirePathItr]
  $paths begin [$net getWire]
  set found 0
  while {!$found && [$paths getNextPath $path]} {
    while {!$found && [$paths getNextShape $item]} {
      set box [$item cget -shape]
      if {[$box isVia]} {
        set low [[[$box getTechVia] getBottomLayer] getName]
      } else {
        set low [[$item cget -layer] getName]
      }
      if {$low ni {M1 M2}} {
        continue
      }
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      for {set i [expr {$x0 / $tile}]} {!$found && $i <= $x1 / $tile} {incr i} {
        for {set j [expr {$y0 / $tile}]} {!$found && $j <= $y1 / $tile} {incr j} {
          if {![dict exists $boxes $i,$j]} {
            continue
          }
          foreach cell [dict get $boxes $i,$j] {
            lassign $cell cx0 cy0 cx1 cy1
            if {$x0 < $cx1 && $x1 > $cx0 && $y0 < $cy1 && $y1 > $cy0} {
              set found 1
              break
            }
          }
        }
      }
    }
  }
  if {$found} {
    odb::dbWire_destroy [$net getWire]
    lappend crossing [$net getName]
  }
}
puts "$label: [llength $crossing] nets with M1 or M2 wires over the $cells changed cells routed again too"
set changed [concat $changed $crossing]

# A marker between a held and a changed net cannot be cleared by the router, which then runs all its 64
# passes (55 minutes for B1 on run r06 with one such marker left after the 8th pass), so the route stops
# after its 10th pass, and flow/scratch_wires.tcl opens the held nets that the markers name in a new
# session. The router writes no wires back for a special net, and a net held once stays special to it
# within one session.
set held [hold_wires $changed $::env(DEF)]
if {[llength [info procs scratch_before_route]]} {
  scratch_before_route $changed $held
}
global_route
route_again $label $::env(DRC_REPORT) {-droute_end_iter 10}

# The routed design as DEF; flow/scratch_wires.tcl reads back only the routed nets' entries. The wire
# decoder's patches (RECT) cannot be read from Tcl, so the DEF carries the wires.
# A net left with one pin, such as the input net of a clock leaf that the ECO fed from one level higher, has no
# wires and is left out.
set routed {}
foreach name $changed {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    puts "$label: $name has [llength [$net getITerms]] cell pins and [llength [$net getBTerms]] ports, nothing to route"
    continue
  }
  if {[$net getWire] eq "NULL"} {
    error "$label: $name has no wires after the route"
  }
  lappend routed $name
}
set changed $routed
set stream [open $::env(CHANGED) w]
puts $stream [join $changed "\n"]
close $stream
write_def $::env(WIRES)
puts "$label: [llength $changed] routed nets in $::env(WIRES)"
