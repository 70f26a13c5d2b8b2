# Release 2.2 is laid out afresh on the 2.1 base's settings, pins and spare pattern. The spare
# clusters still stand before the timing-driven global placement; the chains are stitched after
# it, by the flops' places.
include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))config_spares.mk
export SCAN_ORDER = location

# SPARE CELLS, THEN SCAN CHAINS
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)spares.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_DIR)scan_stitch.tcl
