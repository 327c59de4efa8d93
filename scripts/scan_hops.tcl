# Scan hops against the clock: for every scan flop, the flop that drives its SI through buffers and inverters, and the
# difference of their early clock arrivals at FF on the extracted parasitics. A hop whose capturing flop is clocked
# later than its launching one needs its hold from the data path. The stitch orders leaves by their mean arrival
# when the tree stands, so this reports how far single flops stand from that order on a finished database. It
# measures and judges nothing: the hold of every hop is sign-off's.
#
# Inputs: ODB, SPEF, SDC; LIST (optional), how many of the latest hops to print.

source [file dirname [file normalize [info script]]]/../flow/corners.tcl
read_project_db $::env(ODB)
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
sta::worst_slack_cmd min

proc early_clock {inst} {
  set pin [sta::find_pin "[$inst getName]/CLK"]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise min]
  if {$path eq "NULL"} {
    error "scan hops: [$inst getName] has no clock arrival"
  }
  return [expr {[$path arrival] * 1e12}]
}

set block [ord::get_db_block]
set hops {}
set starts 0
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SI]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    continue
  }
  set net [$scan_in getNet]
  set from ""
  for {set step 0} {$step < 32 && $from eq ""} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ([[$driver getInst] findITerm A] eq "NULL" && [[$driver getInst] findITerm SI] eq "NULL")} {
      break
    }
    if {[[$driver getInst] findITerm SI] ne "NULL"} {
      set from [$driver getInst]
    } else {
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  if {$from eq ""} {
    incr starts
    continue
  }
  lappend hops [list [expr {[early_clock $inst] - [early_clock $from]}] [$from getName] [$inst getName]]
}
if {![llength $hops]} {
  error "scan hops: no scan flop is driven by another"
}
set later [lmap hop $hops {expr {[lindex $hop 0] > 0.5 ? $hop : [continue]}}]
set sorted [lsort -real -decreasing -index 0 $hops]
puts [format "scan hops: %d hops, %d chain starts from a port; %d to a flop clocked more than 0.5 ps later at FF, the latest %+.1f ps" \
  [llength $hops] $starts [llength $later] [lindex $sorted 0 0]]
set list [expr {[info exists ::env(LIST)] && $::env(LIST) ne "" ? $::env(LIST) : 10}]
foreach hop [lrange $sorted 0 [expr {$list - 1}]] {
  puts [format "scan hops:   %+.1f ps %s -> %s" {*}$hop]
}
