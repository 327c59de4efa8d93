# Hold buffers of the tree stage by the endpoint that they delay, and the standard-cell area, on a loaded
# database. A buffer counts as scan when its chain of hold buffers ends at a scan input, as macro when it ends at
# a macro pin, and as functional otherwise. Run alone with ODB set, or source it and call hold_classes.

proc hold_classes {} {
  set block [ord::get_db_block]
  set classes [dict create scan 0 macro 0 functional 0]
  set hold_area 0.0
  set cell_area 0.0
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    }
    if {![string match hold* [lindex [split [$inst getName] /] end]]} {
      continue
    }
    set hold_area [expr {$hold_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    set output [$inst findITerm Y]
    if {$output eq "NULL"} {
      utl::error FLW 940 "hold buffer [$inst getName] has no output Y"
    }
    set net [$output getNet]
    set class functional
    for {set step 0} {$step < 32 && $net ne "NULL"} {incr step} {
      set next "NULL"
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[string match hold* [lindex [split [$load getName] /] end]]} {
          set next [[$load findITerm Y] getNet]
        } elseif {[[$load getMaster] isBlock]} {
          set class macro
        } elseif {[[$iterm getMTerm] getName] eq "SI"} {
          set class scan
        }
      }
      set net $next
    }
    dict incr classes $class
  }
  set total [expr {[dict get $classes scan] + [dict get $classes macro] + [dict get $classes functional]}]
  puts [format "hold classes: %d hold buffers, scan %d, macro %d, functional %d, %.1f um2 of hold buffers" \
    $total [dict get $classes scan] [dict get $classes macro] [dict get $classes functional] $hold_area]
  puts [format "hold classes: standard-cell area %.1f um2" $cell_area]
  return $classes
}

if {[info exists ::env(HOLD_CLASSES_ODB)]} {
  read_db $::env(HOLD_CLASSES_ODB)
  hold_classes
}
