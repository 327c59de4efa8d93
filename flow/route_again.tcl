# Detailed route of an ECO or a metal-only change. The router can stop with DRT-1231 on a pin of a net that
# the change did not touch, once its neighbours have changed. That net's wires go too, and the route starts
# again. The error carries only its code, so the router's log is read for the pin.
proc route_again {label drc_report {options {}}} {
  set block [ord::get_db_block]
  set route_log [file rootname $drc_report].log
  for {set attempt 1} {1} {incr attempt} {
    utl::teeFileBegin $route_log
    set failed [catch {detailed_route -output_drc $drc_report -verbose 1 {*}$options} message]
    utl::teeFileEnd
    if {!$failed} {
      return $attempt
    }
    set stream [open $route_log]
    set text [read $stream]
    close $stream
    if {$attempt >= 4 || ![regexp {Pin (\S+) does not have access point} $text -> pin_name]} {
      error "$label: detailed route failed: $message"
    }
    set separator [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$separator - 1}]]]
    if {$inst eq "NULL"} {
      error "$label: no instance for pin $pin_name"
    }
    set net [[$inst findITerm [string range $pin_name [expr {$separator + 1}] end]] getNet]
    puts "$label: DRT-1231 on $pin_name, wires of [$net getName] removed, attempt [expr {$attempt + 1}]"
    global_route -start_incremental
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
  }
}
