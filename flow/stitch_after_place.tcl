# CFG_CLK SPARE FLOPS, SCAN CHAINS, SCAN PORT BUFFERS
# The new flops must stand in place before stitching, which orders every flop by location. The
# flow buffers its ports ahead of this global placement, while the scan ports are still open or
# tied, so the scan ports get their buffers once the chains are stitched.
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/spares_cfg_clk.tcl
source $flow_dir/scan_stitch.tcl
source $flow_dir/scan_port_buffers.tcl
