# Sign-off of the 720p30 part (one SATD lane, four source banks) at 78 MHz
include = ["signoff/rmd_p30.limits.toml", "signoff/power_sources_p30.toml", "signoff/rmd_common.toml"]
design = "design_p30.json"
patience = 3

# The part builds in a folder of its own; -D build=FOLDER judges another build
[vars]
build = "build/p30"

[files]
synth = "$build/synth/rmd.v"
def = "$build/layout/6_final.def"
gds = "$build/layout/6_final.gds"

# The constraints read the core period from CORE_PERIOD
[[mode]]
name = "func"
sdc = ["constraints/rmd_func.sdc"]
vars = { CORE_PERIOD = "12.82" }

[[mode]]
name = "shift"
sdc = ["constraints/rmd_shift.sdc"]
vars = { CORE_PERIOD = "12.82" }

# Coverage points that the part never reaches for a known reason
[[coverage.exclude]]
module = "rmd_ref_fetch"
text = ["else if (write_corner_b)"]
reason = "With one lane no step has a second PU (job_layout gives b_valid 0 at every step), so no B action is planned and corner B is never written. Its value reaches only ref_b, which the part ties low."
