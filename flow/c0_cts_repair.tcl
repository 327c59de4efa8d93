# Scan chains and timing repair of revision C0 on the clock tree's database. The chains are stitched once no
# register moves to another leaf, and only then is hold repaired at both corners.

set flow_scripts [file dirname [file normalize [info script]]]
source $flow_scripts/corners.tcl
read_project_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# chains leaf by leaf, now that no register moves to another leaf, then the long hops between leaves buffered
source $flow_scripts/c0_scan_stitch.tcl
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 12 -setup_margin 0
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

source [file dirname $flow_scripts]/scripts/hold_classes.tcl
hold_classes

write_db $::env(OUTPUT)

# the later stages read the project's constraints again, with the tree built
set sdc [open $::env(OUTPUT_SDC) w]
puts $sdc "set ::clock_tree_built 1"
puts $sdc "source [file normalize $::env(SDC)]"
close $sdc
