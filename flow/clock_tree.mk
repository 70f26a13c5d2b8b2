# CLOCK TREE
# BUFx12 at the root and in the trunk. The skew bound comes from the router's own options.
export PRE_CTS_TCL = $(FLOW_DIR)clock_tree_prepare.tcl
export CTS_ARGS    = -sink_clustering_enable -repair_clock_nets \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L} \
  $(CTS_TOOL_ARGS)

# REPAIR AFTER THE TREE
# The tree step's own repair is skipped; the hook reads the constraints again and repairs.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)clock_tree_repair.tcl
export PRN_TREE_SDC           = $(SDC_FILE)
# Times in ps. Flat timing at the core's top reads hold a few ps worse than the block alone.
export HOLD_SLACK_MARGIN  = 15
export SETUP_SLACK_MARGIN = 10
