[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# The register port is 32 bits wide, while every register behind it holds a byte. The upper half
# of the read word reads zero, and the identity byte has a constant value with one bit that
# selects it. Bits 16 and 17, the low bits of REVISION, are listed by each release where they read 0.
[[allow]]
what = "constant_output"
names = [
  "cfg_rdata[8]", "cfg_rdata[9]", "cfg_rdata[10]", "cfg_rdata[11]", "cfg_rdata[13]", "cfg_rdata[14]",
  "cfg_rdata[15]", "cfg_rdata[18]", "cfg_rdata[19]", "cfg_rdata[20]",
  "cfg_rdata[21]", "cfg_rdata[22]", "cfg_rdata[23]", "cfg_rdata[24]", "cfg_rdata[25]", "cfg_rdata[26]",
  "cfg_rdata[27]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[30]", "cfg_rdata[31]",
]
reason = "read data bits above the byte registers are zero, and the identity byte is the constant credit count"

[[allow]]
what = "unread_input"
names = [
  "cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]",
  "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]",
  "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]",
  "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]",
]
reason = "write data above the byte registers is ignored by the register port"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement"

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
