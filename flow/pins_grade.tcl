# PIN PLACEMENT
# The speed grade keeps the pins of releases 1.0 and 1.1, so that the core's top keeps its
# floorplan. The pins that pins.tcl places by rule come from there, and the pin placer's choices
# for the rest from release 1.0's placed design.
set flow_dir [file dirname [info script]]
source $flow_dir/pins.tcl
source $flow_dir/pins_release1.tcl
