# One pass of B1's route check: the router's checker (drt::check_drc) over the 40 um windows that the named nets'
# wires cross, or over given windows, on a written copy of the database, in a session of its own. Every marker is
# written, none left out; route_check in flow/b1_landings.tcl compares the passes.
#
# The checker works in tiles of 7 global-routing cells (3.99 um) counted from the global-routing grid's origin, and
# reports false markers (one net's end-of-line, spacing or width against itself, and corner spacing between two
# nets) along the tiles' edges, wherever the window lies. On run r11's B1 database, a window of 40 um gave 84
# markers, all within 45 nm of a tile edge; with the grid's origin moved by half a tile (1.995 um) the same window
# gave 51, of which 49 lay along the new edges, and the two others were sign-off's one corner-spacing marker and a
# marker 51 nm from a new edge. Pass 2 therefore moves the grid's origin by half a tile, so that no point lies
# near the tile edges of both passes in the same axis. A point near pass 1's edges in x and pass 2's in y (or the
# reverse) is near both: passes 3 and 4 move the origin by half a tile in x alone and in y alone.
#
# Inputs: ODB (the copy), PASS (1 to 4), NAMES (a file of net names) or WINDOWS (a file of windows, one
# "x0 y0 x1 y1" a line, in database units), REPORT (output), THREADS.
# Writes to REPORT one line a marker: pass, the tile edges' x and y origin, then the checker's three lines joined.
read_db $::env(ODB)
set_thread_count $::env(THREADS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pass $::env(PASS)
# the origin's shift in half tiles, in x and y, of each pass
set shifts {1 {0 0} 2 {1 1} 3 {1 0} 4 {0 1}}
if {![dict exists $shifts $pass]} {
  error "b1 check: PASS is $pass, not 1 to 4"
}
set grid [$block getGCellGrid]
if {[$grid getNumGridPatternsX] != 1 || [$grid getNumGridPatternsY] != 1} {
  error "b1 check: the global-routing grid has more than one pattern in x or y"
}
lassign [$grid getGridPatternX 0] origin_x count_x step_x
lassign [$grid getGridPatternY 0] origin_y count_y step_y
lassign [dict get $shifts $pass] half_x half_y
if {$half_x || $half_y} {
  set shift_x [expr {$half_x * 7 * $step_x / 2}]
  set shift_y [expr {$half_y * 7 * $step_y / 2}]
  $grid resetGrid
  $grid addGridPatternX [expr {$origin_x - $shift_x}] [expr {$count_x + 4}] $step_x
  $grid addGridPatternY [expr {$origin_y - $shift_y}] [expr {$count_y + 4}] $step_y
  set origin_x [expr {$origin_x - $shift_x}]
  set origin_y [expr {$origin_y - $shift_y}]
}

set names {}
if {[info exists ::env(NAMES)] && $::env(NAMES) ne ""} {
  set stream [open $::env(NAMES)]
  set names [split [string trim [read $stream]] "\n"]
  close $stream
}

# The 40 um windows that the nets' wires cross. The path iterator leaves out the router's patches, which lie at a
# via of the path and reach a few tens of nm past it, so each shape counts 100 nm larger all round.
set tile [expr {40 * $dbu}]
set margin [expr {100 * $dbu / 1000}]
set windows [dict create]
set path [odb::dbWirePath]
set item [odb::dbWirePathShape]
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\[ [ \\] ]} $name]]
  }
  if {$net eq "NULL"} {
    error "b1 check: no net $name"
  }
  if {[$net getWire] eq "NULL"} {
    continue
  }
  set paths [odb::dbWirePathItr]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set box [$item cget -shape]
      for {set i [expr {max([$box xMin] - $margin, 0) / $tile}]} {$i <= ([$box xMax] + $margin) / $tile} {incr i} {
        for {set j [expr {max([$box yMin] - $margin, 0) / $tile}]} {$j <= ([$box yMax] + $margin) / $tile} {incr j} {
          if {$i * $tile < [$die xMax] && $j * $tile < [$die yMax]} {
            dict set windows $i,$j 1
          }
        }
      }
    }
  }
}

set boxes {}
foreach key [lsort [dict keys $windows]] {
  lassign [split $key ,] i j
  set x0 [expr {$i * $tile}]
  set y0 [expr {$j * $tile}]
  lappend boxes [list $x0 $y0 [expr {min($x0 + $tile, [$die xMax])}] [expr {min($y0 + $tile, [$die yMax])}]]
}
if {[info exists ::env(WINDOWS)] && $::env(WINDOWS) ne ""} {
  set stream [open $::env(WINDOWS)]
  foreach line [split [string trim [read $stream]] "\n"] {
    if {[llength $line] != 4 || [llength [lsearch -all -not -regexp $line {^[0-9]+$}]]} {
      error "b1 check: an unread window: $line"
    }
    lappend boxes $line
  }
  close $stream
}
if {![llength $boxes]} {
  error "b1 check: no window to check"
}

set lines {}
set part [file rootname $::env(REPORT)]_window.rpt
foreach box $boxes {
  set key [join $box ,]
  file delete $part
  drt::check_drc -output_file $part -box $box
  if {![file exists $part]} {
    error "b1 check: pass $pass wrote no report for window $key"
  }
  set stream [open $part]
  set body [read $stream]
  close $stream
  set found [regexp -all -inline {violation type:[^\n]*\n[^\n]*\n[^\n]*} $body]
  if {[regexp -all {violation type} $body] != [llength $found]} {
    error "b1 check: pass $pass, window $key: a marker of the checker's report is not in three lines"
  }
  foreach marker $found {
    set line "pass $pass origin $origin_x $origin_y [string map {"\n" " " "\t" " "} $marker]"
    if {$line ni $lines} {
      lappend lines $line
    }
  }
}
file delete $part
set stream [open $::env(REPORT) w]
puts -nonewline $stream [join $lines "\n"]
if {[llength $lines]} {
  puts $stream ""
}
close $stream
puts "b1 check: pass $pass, [llength $boxes] windows, [llength $lines] markers, tile edges from\
  $origin_x $origin_y every [expr {7 * $step_x}] [expr {7 * $step_y}]"
