# Release 3.0, the compact derivative: its own netlist on 2.2's flow and a smaller L. The
# specification's section "Compact derivative" derives each setting below.
include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))config_rev2.mk

# L OUTLINE
# Half the bounding box in sites and rows: 119.232 x 149.040 um, 17,770.3 um2.
export L_HALF_SITES     = 1104
export L_HALF_ROWS      = 276
export CORE_UTILIZATION = 59

# PINS
export IO_CONSTRAINTS = $(FLOW_DIR)pins_compact.tcl

# PLACEMENT
export PLACE_DENSITY = 0.70

# SPARE CELLS
# The 2.2 pattern's pitch scaled with the L, so that the clusters keep their count and share.
export SPARE_PITCH = 14.4

# SCAN CHAINS
# Once the tree is built, the links of each clk chain are reordered so that the flops of one leaf
# buffer follow each other, within 1.15 times the snake's scan wire.
export POST_CTS_TCL         = $(FLOW_DIR)scan_leaf_repair.tcl
export SCAN_LEAF_WIRE_BOUND = 1.15
