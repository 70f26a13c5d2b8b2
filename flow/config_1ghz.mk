# Release 2.0 starts from release 1.0's settings; the changes for clk at 1000 ps follow.
include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))config.mk

# PINS
export IO_CONSTRAINTS = $(FLOW_DIR)pins_grade.tcl
