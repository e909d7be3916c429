# Sign-off of the standard grade (78 MHz) on the one layout of both grades
include = ["signoff/rmd.limits.toml", "signoff/power_sources.toml", "signoff/rmd_layout.toml", "signoff/rmd_common.toml"]

# The constraints read the core period from CORE_PERIOD
[[mode]]
name = "func"
sdc = ["constraints/rmd_func.sdc"]
vars = { CORE_PERIOD = "12.82" }

[[mode]]
name = "shift"
sdc = ["constraints/rmd_shift.sdc"]
vars = { CORE_PERIOD = "12.82" }
