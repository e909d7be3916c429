# The design and layout files of the 2-lane part, shared by both grades. Paths follow the
# implementation.
design = "design.json"
patience = 3

# The build folder; -D build=FOLDER judges another build of the same flow
[vars]
build = "build"

[files]
synth = "$build/synth/rmd.v"
def = "$build/layout/6_final.def"
gds = "$build/layout/6_final.gds"
