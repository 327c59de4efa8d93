# Revision C0: A0's flow, outline, pins and macro placement. Its scan chains are stitched after the clock
# tree, leaf by leaf, so global placement adds only the spare cells.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/c0_post_global_place.tcl
# every signal pin at its shape in A0's committed abstract: A0's pin script leaves the order within each edge to
# the pin placer, which follows the netlist, and gave C0 other places (run r16)
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/c0_pins.tcl
