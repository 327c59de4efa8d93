set flow_scripts [file dirname [file normalize [info script]]]
source $flow_scripts/spares.tcl
