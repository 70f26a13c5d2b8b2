# SPARES, THEN SCAN CHAINS
# The spare flops must stand in place before stitching, which orders every flop by location.
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/spares.tcl
source $flow_dir/scan_stitch.tcl
