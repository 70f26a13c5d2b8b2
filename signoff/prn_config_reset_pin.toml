# Releases 1.0 to 2.2 take the cfg_rst_n pin straight into the clk domain's synchronizer.
[[crossing]]
scheme = "synchroniser"
from = ["cfg_rst_n"]
to = ["u_regs.u_config_reset_sync.sync_first"]
modes = ["func"]
reason = "the configuration reset reaches the clk domain's configuration registers through a two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["cfg_rst_n"]
to = ["u_regs.cfg_ack", "u_regs.request"]
modes = ["func"]
reason = "the configuration reset is synchronous to cfg_clk, timed against it with the port's 4 ns budget, and clears these two cfg_clk registers directly"
