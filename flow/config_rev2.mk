# Release 2.2 is laid out afresh on the 2.1 base's settings, pins and spare pattern. The spare
# clusters still stand before the timing-driven global placement; the cfg_clk spare flops are
# added after it, beside the clusters nearest the register port, and the chains are then
# stitched by the flops' places.
include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))config_spares.mk
export SCAN_ORDER = location

# SPARE CELLS, THEN SCAN CHAINS
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)spares.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_DIR)stitch_after_place.tcl
export SPARE_CFG_CLK_FLOPS           = 4
# Stitched by location, a chain can end beside the register port on a synchronizer's first stage,
# whose data comes through its reset gate. The end rule looks through one gate to avoid it.
export SCAN_END_LOGIC_DEPTH          = 1
