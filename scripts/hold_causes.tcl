# Cause of the functional hold buffers of the tree stage. Each chain of hold buffers that ends at neither a scan
# input nor a macro pin is traced to the shortest path through its first buffer. A path from an input port is held
# by the port's minimum input delay, counted from the registers' mean clock arrival. A path between registers
# whose capture clock comes more than the hold margin after its launch clock at FF needs buffers for skew, any
# other for its short data path. The leaves that capture most of them are listed.

source [file dirname [file normalize [info script]]]/../flow/corners.tcl
source [file dirname [file normalize [info script]]]/hold_classes.tcl
read_project_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd min
set margin 12.0

proc is_hold {inst} {
  return [string match hold* [lindex [split [$inst getName] /] end]]
}

proc clock_arrival {inst} {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    return ""
  }
  set pin [sta::find_pin "[$inst getName]/CLK"]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise min]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

set block [ord::get_db_block]
set leaves [dict create]
set skewed 0
set short 0
set untraced 0
set from_ports 0
set into_macros 0
set ports [dict create]
set reasons [dict create]
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver ne "NULL" && [is_hold [$driver getInst]]} {
    continue
  }

  # the endpoints that the chain reaches, and whether any is a scan input or a macro pin
  set net [[$inst findITerm Y] getNet]
  set class functional
  set loads {}
  for {set step 0} {$step < 32 && $net ne "NULL"} {incr step} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_hold $load]} {
        set next [[$load findITerm Y] getNet]
      } elseif {[[$load getMaster] isBlock]} {
        set class macro
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        set class scan
      } else {
        lappend loads $iterm
      }
    }
    set net $next
  }
  if {$class ne "functional"} {
    continue
  }

  # the shortest path through the chain's first buffer, from its start to its end register
  set paths [find_timing_paths -through [get_pins "[$inst getName]/Y"] -path_delay min -group_path_count 1 \
    -endpoint_path_count 1]
  if {![llength $paths]} {
    dict incr reasons "no path"
    incr untraced
    continue
  }
  set path [lindex $paths 0]
  set endpoint [get_property $path endpoint]
  set startpoint [get_property $path startpoint]
  if {[get_property $startpoint is_port]} {
    dict incr ports [regsub {\[[0-9]+\]$} [get_full_name $startpoint] {}]
    incr from_ports
    continue
  }
  set launch [sta::sta_to_db_inst [get_cells -of_objects $startpoint]]
  set capture [sta::sta_to_db_inst [get_cells -of_objects $endpoint]]
  set launch_time [clock_arrival $launch]
  set capture_time [clock_arrival $capture]
  if {$capture_time eq "" && [$capture getMaster] ne "NULL" && [[$capture getMaster] isBlock]} {
    incr into_macros
    continue
  }
  if {$launch_time eq "" || $capture_time eq ""} {
    dict incr reasons "to [get_full_name $endpoint]"
    incr untraced
    continue
  }
  set skew [expr {$capture_time - $launch_time}]
  if {$skew > $margin} {
    incr skewed
  } else {
    incr short
  }
  set leaf [[[$capture findITerm CLK] getNet] getName]
  dict lappend leaves $leaf $skew
}

puts [format "hold causes: %d functional chains, %d from input ports, %d into macro pins through logic, %d with the capture clock over %.0f ps after the launch clock, %d on short paths between registers, %d not traced" \
  [expr {$from_ports + $into_macros + $skewed + $short + $untraced}] $from_ports $into_macros $skewed $margin $short $untraced]
foreach {port count} [lsort -stride 2 -integer -decreasing -index 1 $ports] {
  puts [format "hold causes: input %-14s %4d chains" $port $count]
}
set rows {}
dict for {leaf skews} $leaves {
  set sum 0.0
  foreach skew $skews {
    set sum [expr {$sum + $skew}]
  }
  lappend rows [list $leaf [llength $skews] [expr {$sum / [llength $skews]}]]
}
foreach row [lrange [lsort -integer -decreasing -index 1 $rows] 0 9] {
  lassign $row leaf count mean
  puts [format "hold causes: leaf %-40s %4d chains, capture %+6.1f ps after launch on average" $leaf $count $mean]
}
dict for {reason count} $reasons {
  puts "hold causes: $count not traced, $reason"
}
if {$untraced > 0} {
  utl::warn FLW 970 "$untraced functional hold chains could not be traced"
}
