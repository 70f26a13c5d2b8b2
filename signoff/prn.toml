include = "signoff/prn.limits.toml"
design = "design.json"

[files]
synth = "build/prn/synth/prn_top.v"
def = "build/prn/orfs/results/asap7/prn/base/6_final.def"
gds = "build/prn/orfs/results/asap7/prn/base/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/prn_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prn_shift.sdc"]

# Budgets that the specification leaves to the block: the reset and the scan ports take half
# of their clock's period, in every mode.
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.571]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.571]
output_ns = [0.0, 0.571]

# In shift the functional ports keep their functional budgets; only the chains matter there.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.46]
output_ns = [0.0, 0.515]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement"

[[crossing]]
scheme = "synchroniser"
from = ["cfg_rst_n"]
modes = ["func"]
reason = "the configuration reset reaches the clk domain's configuration registers through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request"]
gated_by = ["u_regs.u_config_reset_sync.sync_out"]
reason = "the request level of the register port, cleared by the synchronized configuration reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack"]
reason = "the acknowledge level back to the cfg_clk side"

[[crossing]]
scheme = "qualified"
from = ["u_regs.port_write", "u_regs.port_addr", "u_regs.port_wdata"]
reason = "held stable while the request is up, and read only when the synchronized request is served"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_byte", "u_regs.read_id"]
reason = "held stable while the acknowledge is up, and captured behind a clock gate that the synchronized acknowledge opens"
