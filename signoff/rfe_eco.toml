# ECO revision at the mission's 120 MHz (clk_core 8.333 ns).
include = ["signoff/rfe.limits.toml", "signoff/rfe_common.toml", "signoff/rfe_eco_layout.toml"]

[[mode]]
name = "func"
sdc = ["constraints/eco_func.sdc"]
vars = { CORE_PERIOD = "8.333" }

[[mode]]
name = "shift"
sdc = ["constraints/eco_shift.sdc"]

# Workload power of release 1.1, 20% below release 1.0's 58.2 mW, at 120 MHz.
[[goal]]
figure = "power_mw"
max = 46.5
