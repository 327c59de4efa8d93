# Revision C0: A0's flow, outline, pins and macro placement. Its scan chains are stitched after the clock
# tree, leaf by leaf, so global placement adds only the spare cells.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/c0_post_global_place.tcl
