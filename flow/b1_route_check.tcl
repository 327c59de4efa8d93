# B1's route check (route_check in flow/b1_landings.tcl) on a finished database, in a session of its own.
# Inputs: ODB, NAMES (a file of the nets to check), LABEL, WORK (folder for the copy and reports), THREADS.
# Fails when a marker stands.
read_db $::env(ODB)
set block [ord::get_db_block]
source [file dirname [file normalize [info script]]]/b1_landings.tcl
set stream [open $::env(NAMES)]
set names [split [string trim [read $stream]] "\n"]
close $stream
set standing [route_check $::env(LABEL) $names {} $::env(WORK)]
if {[llength $standing]} {
  error "$::env(LABEL): [llength $standing] markers stand: [join $standing {; }]"
}
puts "$::env(LABEL): no marker stands on the [llength $names] nets"
