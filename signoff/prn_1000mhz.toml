# Budgets that the specification leaves to the block: the reset and the scan ports take half
# of their clock's period, in every mode.
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# In shift the functional ports keep their functional budgets; only the chains matter there.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.403]
output_ns = [0.0, 0.451]

# The workload run measures the full rate first and the throttled rates after it. Power is taken
# over the full-rate stretch, as for release 1.1.
[power]
to_ns = "full_rate_end_ns"
