# Sign-off of the fast grade (90 MHz) on the one layout of both grades
include = ["signoff/rmd90.limits.toml", "signoff/power_sources.toml", "signoff/rmd_layout.toml", "signoff/rmd_common.toml"]

# The constraints read the core period from CORE_PERIOD
[[mode]]
name = "func"
sdc = ["constraints/rmd_func.sdc"]
vars = { CORE_PERIOD = "11.11" }

[[mode]]
name = "shift"
sdc = ["constraints/rmd_shift.sdc"]
vars = { CORE_PERIOD = "11.11" }

# The design description clocks the bench at the standard grade's period, so the workload that
# gives this grade its power runs at 11.11 ns. The bench takes the first period it is given.
[power]
workload = "test=workload +period_ns=11.11"
