set root [file normalize [file dirname [info script]]/..]
source $root/scripts/port_registers.tcl
set insertion_limit 350.0
set skew_limit 80.0
set port_limit 30.0

proc measure {} {
  global root insertion_limit skew_limit port_limit
  set failures {}

  # slow corner libraries, the macros as the flow configuration lists them
  set platform $::env(FLOW_HOME)/platforms/asap7
  foreach vt {LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
  set config [read [open $root/flow/config.mk]]
  if {![regexp -line {^MACROS\s*=\s*(.*)$} $config -> macros] || ![llength $macros]} {
    error "no MACROS list in flow/config.mk"
  }
  foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
  }

  if {![file isfile $::env(ODB)]} {
    error "no database at $::env(ODB)"
  }
  read_db $::env(ODB)

  # a deliberately broken copy, for the check's own failing case
  if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} {
    source $::env(EDIT)
  }

  suppress_message STA 1010
  set ::clock_tree_built 1
  read_sdc $root/constraints/func.sdc
  set_propagated_clock [all_clocks]

  # Extracted parasitics when a SPEF is named. Otherwise placement estimates, with clock wires on the
  # layer that the tree builder assumed.
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    if {![file isfile $::env(SPEF)]} {
      error "no parasitics at $::env(SPEF)"
    }
    read_spef $::env(SPEF)
    puts "clock tree: parasitics from $::env(SPEF)"
  } else {
    set layer [expr {[info exists ::env(CLOCK_LAYER)] ? $::env(CLOCK_LAYER) : "M5"}]
    source $platform/setRC.tcl
    set_wire_rc -clock -layer $layer
    estimate_parasitics -placement
    puts "clock tree: placement estimate of parasitics, clock wires as $layer"
  }

  # Late arrival of the active edge at every flop and macro clock pin, SS with the 5% derate. Clock gates
  # are part of the tree, not sinks.
  set arrivals {}
  set unclocked {}
  set counts {}
  foreach pin [all_registers -clock_pins] {
    set inst [get_cells -of_objects $pin]
    set cell [get_property $inst ref_name]
    if {[string match ICG* $cell]} {
      continue
    }
    set kind [expr {$cell in $macros ? "macro" : "flop"}]
    set clocks {}
    foreach clock [get_property $pin clocks] {
      lappend clocks [get_name $clock]
    }
    if {![llength $clocks]} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    set edge [expr {[regexp {^(DFFL|SDFL|DLL)} $cell] ? "fall" : "rise"}]
    set arrival [get_property $pin arrival_max_$edge]
    foreach clock $clocks {
      dict lappend arrivals $clock [list [get_full_name $inst] $arrival $kind]
      dict incr counts "$clock $kind"
    }
  }

  # every flop and macro of the database seen by the timer
  set expected 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|ASYNC_DFF|DLL)} [$master getName]]} {
      incr expected
    }
  }
  set seen [expr {[llength $unclocked] + [tcl::mathop::+ 0 {*}[dict values $counts]]}]
  puts "clock tree: $expected flops and macros in the database, $seen register clock pins timed"
  if {$seen < $expected} {
    lappend failures "[expr {$expected - $seen}] flops or macros are not registers to the timer"
  }
  if {[llength $unclocked]} {
    lappend failures "[llength $unclocked] register clock pins have no clock arrival, such as [lrange $unclocked 0 4]"
  }

  set summary {}
  foreach clock {clk hclk} {
    if {![dict exists $arrivals $clock]} {
      lappend failures "no register is clocked by $clock"
      continue
    }
    set sinks [dict get $arrivals $clock]
    set sorted [lsort -real -index 1 $sinks]
    lassign [lindex $sorted 0] early_name early
    lassign [lindex $sorted end] late_name late
    set sum 0.0
    foreach sink $sinks {
      set sum [expr {$sum + [lindex $sink 1]}]
    }
    set mean [expr {$sum / [llength $sinks]}]
    set flops [expr {[dict exists $counts "$clock flop"] ? [dict get $counts "$clock flop"] : 0}]
    set macro_pins [expr {[dict exists $counts "$clock macro"] ? [dict get $counts "$clock macro"] : 0}]
    puts [format "clock tree: %s, %d flops and %d macro clock pins" $clock $flops $macro_pins]
    puts [format "clock tree: %s insertion delay %.1f ps at %s, earliest %.1f ps at %s" $clock $late $late_name $early $early_name]
    puts [format "clock tree: %s skew %.1f ps, mean arrival %.1f ps" $clock [expr {$late - $early}] $mean]
    set flop_arrivals {}
    foreach sink $sinks {
      if {[lindex $sink 2] eq "flop"} {
        lappend flop_arrivals [lindex $sink 1]
      }
    }
    if {[llength $flop_arrivals] && $macro_pins} {
      set first [tcl::mathfunc::min {*}$flop_arrivals]
      set last [tcl::mathfunc::max {*}$flop_arrivals]
      puts [format "clock tree: %s flops alone, latest %.1f ps, earliest %.1f ps, skew %.1f ps" $clock $last $first [expr {$last - $first}]]
    }
    dict set summary $clock [list $mean $late [expr {$late - $early}]]
  }
  if {[dict exists $summary clk]} {
    lassign [dict get $summary clk] mean late skew
    if {$late > $insertion_limit} {
      lappend failures [format "clk insertion delay %.1f ps is above %.0f ps" $late $insertion_limit]
    }
    if {$skew > $skew_limit} {
      lappend failures [format "clk skew %.1f ps is above %.0f ps" $skew $skew_limit]
    }
  }
  puts [format "clock tree: the constraints' reference mean for clk is %.1f ps (midway between early and late, flops only)" [mean_clock_arrival clk]]

  # registers on a path from or to a clk port, against the mean arrival of the clk registers
  if {[dict exists $summary clk]} {
    set mean [lindex [dict get $summary clk] 0]
    set clk_registers {}
    foreach sink [dict get $arrivals clk] {
      dict set clk_registers [lindex $sink 0] [lindex $sink 1]
    }
    lassign [port_registers clk] ports names
    set port_registers {}
    foreach name $names {
      if {[dict exists $clk_registers $name]} {
        dict set port_registers $name [dict get $clk_registers $name]
      }
    }
    set worst 0.0
    set worst_name ""
    set off {}
    dict for {name arrival} $port_registers {
      set offset [expr {$arrival - $mean}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_name $name
      }
      if {abs($offset) > $port_limit} {
        lappend off [format "%s %+.1f ps" $name $offset]
      }
    }
    puts [format "clock tree: %d clk ports, %d registers on their paths, worst %+.1f ps from the mean at %s" \
      $ports [dict size $port_registers] $worst $worst_name]
    if {![dict size $port_registers]} {
      lappend failures "no register found on a clk port path"
    }
    if {[llength $off]} {
      lappend failures "[llength $off] port registers lie more than $port_limit ps from the mean: [join [lrange $off 0 9] {, }]"
    }
  }
  return $failures
}

if {[catch {measure} failures]} {
  puts "clock tree: $failures"
  puts "clock_tree FAIL"
  exit 1
}
foreach failure $failures {
  puts "clock tree: $failure"
}
if {[llength $failures]} {
  puts "clock_tree FAIL"
  exit 1
}
puts "clock_tree PASS"
exit 0
