# Sign-off settings that both parts share: the SRAM views, inserted scan ports and clock-domain
# crossings. Each part's file names its design, build folder and layout files.

# The kit's macro models print every access; these equal them without messages.
# The views are the flow's run-time copies. The Liberty holds every input pin to 0.5 ns of
# slew, the macros' default, in place of the 0.04 ns on address and mask pins that no cell
# meets. The abstracts have antenna gate areas on the inputs and the met3 obstruction near the
# pin edges as drawn in the macros' GDS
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
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Clock-domain crossings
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
