# The grade's constraints for release 3.0, whose cfg_rst_n reaches only cfg_clk flops.
[[mode]]
name = "func"
sdc = ["constraints/prn_func.sdc"]
vars = { PRN_CLK_PERIOD = "1000", PRN_CONFIG_RESET = "sampled" }

[[mode]]
name = "shift"
sdc = ["constraints/prn_shift.sdc"]
vars = { PRN_CLK_PERIOD = "1000", PRN_CONFIG_RESET = "sampled" }
