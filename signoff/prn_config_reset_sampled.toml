# Release 3.0 samples cfg_rst_n in a cfg_clk flop, which the clk domain's synchronizer takes, and
# clears the cfg_clk side's acknowledge synchronizer with it.
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.config_reset_sampled"]
to = ["u_regs.u_config_reset_sync.sync_first"]
modes = ["func"]
reason = "cfg_rst_n as cfg_clk samples it reaches the clk domain's configuration registers through a two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["cfg_rst_n"]
to = ["u_regs.cfg_ack", "u_regs.request", "u_regs.config_reset_sampled", "u_regs.u_ack_sync.sync_first", "u_regs.u_ack_sync.sync_out"]
modes = ["func"]
reason = "the configuration reset is synchronous to cfg_clk, timed against it with the port's 4 ns budget, and reaches only these five cfg_clk registers"
