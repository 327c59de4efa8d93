# Clock arrival at every macro clock pin, early at FF and late at SS, on a database with its tree, from placement
# parasitics, or from the extracted parasitics in SPEF when that is set. Both revisions are read by this one script,
# so that their macro clocks compare.

source [file dirname [file normalize [info script]]]/../flow/corners.tcl
read_project_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_wire_rc -clock -layer M5
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd min

set block [ord::get_db_block]
set total 0.0
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {$name ni {clk rclk wclk} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/$name"]
    set fast [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise min]
    set slow [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$fast eq "NULL" || $slow eq "NULL"} {
      utl::error FLW 960 "macro clock pin [$inst getName]/$name has no clock arrival"
    }
    set fast_ps [expr {[$fast arrival] * 1e12}]
    puts [format "macro clock: %-55s %-4s FF %6.1f ps  SS %6.1f ps" [$inst getName] $name $fast_ps [expr {[$slow arrival] * 1e12}]]
    set total [expr {$total + $fast_ps}]
    incr count
  }
}
puts [format "macro clock: %d pins, mean %.1f ps at FF" $count [expr {$total / $count}]]
