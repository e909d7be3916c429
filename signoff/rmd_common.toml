# Sign-off settings that both parts share: the SRAM views, inserted scan ports and clock-domain
# crossings. Each part's file names its design, build folder and layout files.

# SRAM views
# The kit's macro models print every access, and these behave the same without the messages.
# The Liberty is the kit's as installed, so that the slew check judges the SRAM pins by the
# macros' own limits and not by the flow's run-time copies, which hold every input to 0.5 ns.
# The kit limits the address and mask pins to 0.04 ns, which no cell meets, and those pins are
# listed below as macro pins. The abstracts are the flow's run-time copies, with antenna gate
# areas on the inputs and the met3 obstruction near the pin edges as drawn in the macros' GDS.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = { typical = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" }
model = ["tb/sram_models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "$build/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
lib = { typical = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib" }
model = ["tb/sram_models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { typical = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }
model = ["tb/sram_models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# SRAM address and mask pins
[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the kit's SRAM Liberty limits the address and mask pins to 0.04 ns of slew, which no cell of the library meets. The flow holds every SRAM input to 0.5 ns, the SRAM library's default, through its run-time copies of the Liberty, and sign-off holds these pins to the SDC's limit, a tenth of the core period"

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
gated_by = ["u_config.copy"]
reason = "the ring's update request, into the core through u_config.u_request_sync. The register copy, of the same domain, holds the line high from the edge that decides a copy into the live table to the edge that makes it, so that a ring reset cannot drop the request before the copy. Both are registers of ring_clk, and no edge raises one while it drops the other, so the OR changes at most once for each edge or reset: it stays high while one of them is high and falls when the last one falls. A reset asserted on the very edge that sets copy can leave copy metastable, which the synchronizer takes like any late input"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.copy"]
gated_by = ["u_config.request"]
reason = "the other input of the request line into u_config.u_request_sync, as in the entry above"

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
reason = "the live table changes only while the core acknowledges, whatever the timing of a ring reset (its clock gate is enabled by copy, which no reset clears, while the request line stays high), and the core captures it at a CTU start after the synchronized request has fallen or while no update is in hand"
