# Sign-off configuration of release 1.1: the rmd block after the functional ECO on the released
# database. It runs in the patched copy of the sources (make eco-signoff), so that design.json,
# the RTL, the bench and the cases are the patched ones; paths follow the copy.
include = ["signoff/rmd.limits.toml", "signoff/power_sources.toml"]
name = "rmd-eco"
design = "design.json"
patience = 3

# The copy's build folder, and the released build whose routed database the ECO started from
[vars]
build = "build"
released = "../.."

# The equivalence and RTL checks prove the ECO netlist against the resynthesized patched RTL
[files]
synth = "$build/synth/rmd.v"
def = "$build/layout/6_final.def"
gds = "$build/layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rmd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rmd_shift.sdc"]

# The kit's macro models print every access; these equal them without messages.
# The views are the flow's run-time copies, as for the released layout.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = { typical = "$build/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" }
model = ["tb/sram_models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "$build/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
lib = { typical = "$build/views/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib" }
model = ["tb/sram_models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { typical = "$build/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }
model = ["tb/sram_models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the ECO's new flop joins a chain in the ECO"

# Clock-domain crossings, as released
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the core reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizer in scan, so the pin reaches the registers straight"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.request"]
reason = "the ring's update request, into the core through u_config.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_front.u_sequencer.cfg_ack"]
reason = "the core's acknowledge, into the ring through u_config.u_ack_sync"

[[crossing]]
scheme = "other"
from = ["u_config.*"]
to = ["scan_out*"]
modes = ["func"]
reason = "the last flops of the two ring_clk scan chains drive scan_out, which the functional SDC times against core_clk. scan_out carries no data in functional use, and in shift mode each chain shifts on its own clock. A chain can end on a live-table flop, so this entry stands ahead of the live table's"

[[crossing]]
scheme = "qualified"
from = ["u_config.live_lambda*", "u_config.live_width*"]
reason = "the live table changes only while the core acknowledges, and the core captures it at a CTU start after the synchronized request has fallen or while no update is in hand"

# What the ECO keeps of the released layout
[frozen]
start = "$released/layout/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.1 is an ECO on the 1.0 routed database. The excepted cells are the 32 cells of the truncated rate terms' logic that drive nothing once the rate registers take their new cones, which the ECO removes, and the new MPM 0 rate flop, which joins the u_cost tree at a leaf"
except = [
  # Dead logic of the truncated rate terms (removed; listed in the ECO report, reports/eco_function.txt)
  "_31325_", "_31326_", "_31327_", "_31385_", "_31386_", "_31387_",
  "_31866_", "_31867_", "_31868_", "_31869_", "_31870_", "_31871_",
  "_31872_", "_31873_", "_31874_", "_31875_", "_31876_", "rebuffer1769",
  "rebuffer1770", "rebuffer1772", "rebuffer1773", "rebuffer1774", "rebuffer1775", "rebuffer1779",
  "rebuffer1780", "rebuffer7203", "rebuffer7204", "rebuffer7205", "rebuffer7208", "rebuffer7209",
  "rebuffer7423", "remap9025",
  # New flop of the wider MPM 0 rate term, a sink on a leaf of the u_cost tree
  "u_cost.u_ranker.rate_mpm0[9]$_DFFE_PP_",
]

# Bounds of the ECO, from the patch (reports/eco_patch.txt and eco_function.txt of the ECO stage):
# 169 new cells (168 gates and one flop), whose repair buffers and diodes may double them; at
# most the 118 released cells in the fan-in cones of the 32 changed pins removed; no kept cell
# moved or resized; at most the 425 nets on the new cells (238) and in the released cones (187)
# routed again.
[[goal]]
figure = "cells_added"
max = 338

[[goal]]
figure = "cells_removed"
max = 118

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 425
