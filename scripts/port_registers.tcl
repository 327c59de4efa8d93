# The registers on timing paths from and to a clock's ports, launched and captured by that clock: the port
# registers whose clock arrival the port budgets count from (Specification, Clock tree). The clocks' own source
# ports are left out. Returns the number of ports with such a path, and the registers' names as the timer writes
# them. Used by scripts/check_clock_tree.tcl, which judges their arrival, and by flow/c0_port_clock.tcl, which
# moves late ones.
proc port_registers {clock_name} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set ports 0
  set names [dict create]
  set cap 10000
  foreach port [concat [all_inputs] [all_outputs]] {
    if {[get_full_name $port] in $sources} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      set ends [find_timing_paths -from $port -path_delay max -group_path_count $cap -endpoint_path_count 1]
      set side endpoint
    } else {
      set ends [find_timing_paths -to $port -path_delay max -group_path_count $cap -endpoint_path_count $cap]
      set side startpoint
    }
    if {[llength $ends] >= $cap} {
      error "[get_full_name $port] has $cap paths or more, too many to list its registers"
    }
    set counted 0
    foreach end $ends {
      set launch [get_property $end startpoint_clock]
      set capture [get_property $end endpoint_clock]
      if {$launch in {"" NULL} || $capture in {"" NULL}} {
        continue
      }
      if {[get_name $launch] ne $clock_name || [get_name $capture] ne $clock_name} {
        continue
      }
      set counted 1
      if {[catch {get_full_name [get_cells -of_objects [get_property $end $side]]} name]} {
        continue
      }
      dict set names $name 1
    }
    incr ports $counted
  }
  return [list $ports [dict keys $names]]
}
