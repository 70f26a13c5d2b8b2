# Release 2.1's base is release 2.0 with spare cells. Only the hook ahead of scan stitching
# changes.
include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))config_1ghz.mk

# SPARE CELLS
# Clusters on a square grid of SPARE_PITCH (um), kept off the macros by their placement halo.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)spares_scan_stitch.tcl
export SPARE_PITCH                   = 16.2
export SPARE_MACRO_HALO              = $(word 1,$(MACRO_PLACE_HALO))
