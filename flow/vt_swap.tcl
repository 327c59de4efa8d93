# Repair by threshold flavour alone. An LVT cell and its SLVT twin have the same outline and the same pins, so a
# swap between them moves no pin and needs no new routing: the extracted parasitics stay valid and the timing
# after a swap is the timing that an extraction of the changed database gives. Used by flow/eco.tcl.

set ::vt_swapped [dict create]

# The same cell in the other flavour, or "" when there is none.
proc vt_twin {master to} {
  if {$to eq "SL"} {
    if {![regsub {_ASAP7_75t_L$} $master _ASAP7_75t_SL twin]} {
      return ""
    }
  } elseif {![regsub {_ASAP7_75t_SL$} $master _ASAP7_75t_L twin]} {
    return ""
  }
  if {[[ord::get_db] findMaster $twin] eq "NULL" || ![llength [get_lib_cells -quiet */$twin]]} {
    return ""
  }
  return $twin
}

proc vt_swap {inst to reason} {
  set master [[$inst getMaster] getName]
  set twin [vt_twin $master $to]
  if {$twin eq ""} {
    return 0
  }
  replace_cell [sta::find_instance [$inst getName]] [lindex [get_lib_cells */$twin] 0]
  dict set ::vt_swapped [$inst getName] [list $master $twin $reason]
  return 1
}

# Instances of the data path of a timing path, launching register included, clock network and macros left out.
proc path_instances {path_end} {
  set block [ord::get_db_block]
  set found {}
  foreach pin [[$path_end path] pins] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    lappend found $inst
  }
  return [lsort -unique $found]
}

# Moves the LVT cells on every path with less setup slack than margin (ps) to SLVT, worst paths first, until
# none is left or no LVT cell is left on them. Cells on a path of hold slack below hold_floor (ps) stay as they
# are. Returns the number of cells moved.
proc setup_by_vt {margin hold_floor rounds} {
  set count 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set ends [find_timing_paths -path_delay max -slack_max $margin -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      break
    }
    # A swap updates the timing and leaves the found paths stale, so the cells are gathered first.
    set count_ends [llength $ends]
    set candidates [lsort -unique [concat {*}[lmap end $ends {path_instances $end}]]]
    set moved 0
    foreach inst $candidates {
      if {[dict exists $::vt_swapped [$inst getName]] || ![string match *_ASAP7_75t_L [[$inst getMaster] getName]]} {
        continue
      }
      set hold [output_slack $inst slack_min]
      if {$hold ne "" && $hold < $hold_floor} {
        continue
      }
      incr moved [vt_swap $inst SL setup]
    }
    puts "vt: setup round $round, $count_ends endpoints under $margin ps, $moved cells to SLVT"
    incr count $moved
    if {!$moved} {
      break
    }
  }
  return $count
}

# Least slack (ps) of the given property (slack_min for hold, slack_max for setup) at the instance's output pins,
# or "" when it has none.
proc output_slack {inst property} {
  set worst ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set pin [sta::find_pin [$iterm getName]]
    if {$pin eq ""} {
      continue
    }
    set slack [get_property $pin $property]
    if {$slack ne "" && $slack ne "INF" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# Moves SLVT cells on every path with less hold slack than margin (ps) back to LVT where their setup slack
# keeps setup_floor (ps). Returns the number of cells moved.
proc hold_by_vt {margin setup_floor rounds} {
  set count 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set ends [find_timing_paths -path_delay min -slack_max $margin -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      break
    }
    set count_ends [llength $ends]
    set candidates [lsort -unique [concat {*}[lmap end $ends {path_instances $end}]]]
    set moved 0
    foreach inst $candidates {
      if {![string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
        continue
      }
      set setup [output_slack $inst slack_max]
      if {$setup ne "" && $setup < $setup_floor} {
        continue
      }
      incr moved [vt_swap $inst L hold]
    }
    puts "vt: hold round $round, $count_ends endpoints under $margin ps, $moved cells to LVT"
    incr count $moved
    if {!$moved} {
      break
    }
  }
  return $count
}
