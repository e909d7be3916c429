# Sign-off limits of the 720p30 part of the intra rough-mode-decision block (one SATD lane, four
# source banks). Every limit is the specification's for the standard grade, except the cell
# ceiling, the cycles per CTU and the outline, which are the part's own (the outline is the one
# that the part's RTL freeze fixed).

kind = "block"
kit = "sky130hd"

# Ceiling at twice the planned 30,000 instances of the part
cells = 60000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# SRAM power estimates, since the macros have no characterized power
[power.macro_mw]
sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0
sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
sky130_sram_1kbyte_1rw1r_8x1024_8 = 3.0

# Functional clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 12.82
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# Scan shift at 20 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["ring_clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# Source interface
[[timing.port]]
name = ["src_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Result interface
[[timing.port]]
name = ["res_*"]
modes = ["func", "shift"]
input_ns = [0.0, 5.8]
output_ns = [0.0, 5.8]

# Configuration ring
[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Scan ports, budgeted as a share of the period in either mode
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drive and load at every port
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20.0

# Sustained cycles per CTU from the workload run, for 720p30
[[goal]]
figure = "bench_ctu_cycles"
max = 2100

# Outline fixed at the part's RTL freeze: 45% utilization at 1.5:1, die 2355.2 x 1574.88 um
[[goal]]
figure = "die_area_um2"
min = 3704000
max = 3714000
