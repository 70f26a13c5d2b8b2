# CLK CHAINS BY LEAF, THEN REPAIR AFTER THE TREE
# The links are reordered before the repair, so that hold is repaired on the new links.
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/scan_leaf_order.tcl
source $flow_dir/clock_tree_repair.tcl
