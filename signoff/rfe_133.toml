# Base revision at the 133 MHz speed grade (clk_core 7.5 ns).
include = ["signoff/rfe_133.limits.toml", "signoff/rfe_common.toml", "signoff/rfe_layout.toml"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "7.5" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Workload power at 133 MHz is reported; the 46.5 mW goal holds at 120 MHz.
# The workload runs clk_core at the grade's period, which the bench takes
# from its first +period_ns.
[power]
workload = "test=workload +period_ns=7.5"

[[goal]]
figure = "power_mw"
