# Sign-off limits of the 90 MHz grade of the intra rough-mode-decision block. Every limit is the
# specification's except the functional core clock, at 11.11 ns, and the SRAM power estimates,
# which are scaled with the clock (5 mW and 3 mW at 78 MHz, times 90/78, rounded up).

kind = "block"
kit = "sky130hd"

# Ceiling at twice the planned 37,000 instances
cells = 74000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# SRAM power estimates at 90 MHz, since the macros have no characterized power
[power.macro_mw]
sky130_sram_1kbyte_1rw1r_32x256_8 = 5.8
sky130_sram_2kbyte_1rw1r_32x512_8 = 5.8
sky130_sram_1kbyte_1rw1r_8x1024_8 = 3.5

# Functional clocks: core at 90 MHz, ring as in the standard grade
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 11.11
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

# Source interface, the neighbours' delays unchanged by the grade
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

# Sustained cycles per CTU from the workload run
[[goal]]
figure = "bench_ctu_cycles"
max = 1200

# Outline as fixed at RTL freeze: 45% utilization at 1.5:1, die 3040.6 x 2031.8 um
[[goal]]
figure = "die_area_um2"
min = 6170000
max = 6185000
