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
