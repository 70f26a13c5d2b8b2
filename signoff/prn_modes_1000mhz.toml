# Release 1.1's constraints, with the grade's period, from which they derive the port budgets.
[[mode]]
name = "func"
sdc = ["constraints/prn_func.sdc"]
vars = { PRN_CLK_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/prn_shift.sdc"]
vars = { PRN_CLK_PERIOD = "1000" }
