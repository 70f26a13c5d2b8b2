export DESIGN_NAME     = prn_top
export DESIGN_NICKNAME = prn
export PLATFORM        = asap7

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

# SYNTHESIS
# The netlist comes from our own synthesis step as SYNTH_NETLIST_FILES; the flow only reads it.
export SDC_FILE            = $(FLOW_DIR)../constraints/prn_func.sdc
export ASAP7_USE_VT        = LVT RVT SLVT
export CORNER              = WC

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# FLOORPLAN
# The L is frozen in floorplan.tcl. CORE_UTILIZATION is the share of the L's core that cells
# (flops at their scan size) and macros fill at the floorplan, which the floorplan check holds.
export CORE_UTILIZATION  = 46
export CORE_MARGIN       = 1.08
export PRE_FLOORPLAN_TCL  = $(FLOW_DIR)floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)scan_swap.tcl
export IO_CONSTRAINTS     = $(FLOW_DIR)pins.tcl
export REMOVE_ABC_BUFFERS = 0

# MACRO PLACEMENT
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)macro_place.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 1
export MACRO_ROWS_HALO_Y   = 1

# TAPS AND POWER GRID
export TAPCELL_TCL = $(FLOW_DIR)tapcell.tcl
export PDN_TCL     = $(FLOW_DIR)pdn.tcl

# ROUTING LAYERS
# Signals stay on M1 to M7 (cell pins on M1, routes from M2); M8 and M9 carry the grid.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5

# PLACEMENT
export PLACE_DENSITY                  = 0.60
export GPL_TIMING_DRIVEN              = 1
export GPL_ROUTABILITY_DRIVEN         = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL  = $(FLOW_DIR)scan_stitch.tcl
export POST_DETAIL_PLACE_TCL          = $(FLOW_DIR)report_placed.tcl
# The platform sets its own list later, so this one is an override.
override export DONT_USE_CELLS        = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASR* DHL* DLL* SDF* ICG*
export SKIP_REPORT_METRICS            = 1

# CORNERS
# Timing and repair see the slow and the fast corner at once. The register file
# has a typical view only, which serves both.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# CLOCK TREE, REPAIR AND ROUTING
include $(FLOW_DIR)clock_tree.mk
include $(FLOW_DIR)route.mk
