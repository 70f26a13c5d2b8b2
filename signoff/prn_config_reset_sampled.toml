# Release 3.0 samples cfg_rst_n in a cfg_clk flop, which the clk domain's synchronizer takes.
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.config_reset_sampled"]
to = ["u_regs.u_config_reset_sync.sync_first"]
modes = ["func"]
reason = "cfg_rst_n as cfg_clk samples it reaches the clk domain's configuration registers through a two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["cfg_rst_n"]
to = ["u_regs.cfg_ack", "u_regs.request", "u_regs.config_reset_sampled"]
modes = ["func"]
reason = "the configuration reset is synchronous to cfg_clk, timed against it with the port's 4 ns budget, and reaches only these three cfg_clk registers"
