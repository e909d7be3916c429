# Functional mode of the rough-mode-decision block

# Core period
# The layout is closed at the fast grade's 11.11 ns. Sign-off of the standard grade sets
# CORE_PERIOD to 12.82 ns. The crossings' bounds and the slew limit follow it.
set core_period 11.11
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
}

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.4 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 1.5 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# scan_mode and scan_en are held low in functional use. The layout flow sets SCAN_PORTS_FREE and
# leaves scan_en free, so that repair also sees the shift paths. scan_mode stays held, since it
# only changes on entering test, and its paths through the reset bypass are no functional paths.
set_case_analysis 0 [get_ports scan_mode]
if {![info exists ::env(SCAN_PORTS_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [get_ports *]

# Slew limits
# Nets may reach a tenth of the core period, inside the library's characterized range (1.5 ns).
# No clock-path limit is set: the tree builder would aim its leaves at it and leave register
# clock pins slower than the sign-off's 150 ps at tt. The SRAMs' Liberty limits their address
# and mask pins to 0.04 ns, which no cell meets, and an SDC cannot set a limit on a pin. The flow
# holds every SRAM input to 0.5 ns, the SRAM library's default, through run-time copies of the
# Liberty that set it on each input pin. Sign-off reads the kit's Liberty and holds the address
# and mask pins, listed as macro pins, to the limit below.
set_max_transition [expr {$core_period / 10.0}] [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs come with a typical view only, so they get twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Source port (core_clk)
set core_outside [at_mean_arrival core_clk]
set source_inputs [get_ports {src_valid src_data[*] src_sof src_qp[*]}]
set_input_delay {*}$core_outside -max 4.5 $source_inputs
set_input_delay {*}$core_outside -min 0.0 $source_inputs
set_output_delay {*}$core_outside -max 4.5 [get_ports src_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports src_ready]

# Result port (core_clk)
set result_outputs [get_ports {res_valid res_data[*] res_first res_last}]
set_input_delay {*}$core_outside -max 5.8 [get_ports res_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports res_ready]
set_output_delay {*}$core_outside -max 5.8 $result_outputs
set_output_delay {*}$core_outside -min 0.0 $result_outputs

# Configuration ring (ring_clk)
# ring_rst_n is asserted asynchronously and released synchronously by the ring master. Its
# release is timed here as a ring input. Its assertion clears the ring's control flops and opens
# the ring's root clock gate at any time. The live table's gate takes its enable from a flop that
# no reset clears, and that flop also holds the root gate open, so an assertion never cuts the
# clock of a copy short.
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in ring_shift ring_capture ring_update ring_rst_n}]
set_input_delay {*}$ring_outside -max 20.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 20.0 [get_ports ring_out]
set_output_delay {*}$ring_outside -min 0.0 [get_ports ring_out]

# Scan ports (core_clk)
# The scan ports carry no data in functional use. They are timed against core_clk, and their
# paths into and out of the ring domain are crossings, bounded below.
set scan_inputs [get_ports {scan_mode scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set scan_budget [expr {0.4 * $core_period}]
set_input_delay {*}$core_outside -max $scan_budget $scan_inputs
set_input_delay {*}$core_outside -min 0.0 $scan_inputs
set_output_delay {*}$core_outside -max $scan_budget $scan_outputs
set_output_delay {*}$core_outside -min 0.0 $scan_outputs

# Core reset
# core_rst_n is asserted asynchronously and released through a two-flop synchronizer (and, in
# scan, reaches the registers straight). Its wires are bounded to one core period, with no
# hold check against an edge that it has no relation to.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# Clock crossings
# core_clk and ring_clk are asynchronous. Each crossing below gets one core period for its data
# path and no hold check, which has no meaning between unrelated edges.
set sync_first_stages [get_pins u_config.*stage1*/D]

# The ring's update request enters the core through a two-flop synchronizer
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to $sync_first_stages
set_false_path -hold -from [get_clocks ring_clk] -to $sync_first_stages

# The core's acknowledge enters the ring through a two-flop synchronizer
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $sync_first_stages
set_false_path -hold -from [get_clocks core_clk] -to $sync_first_stages

# The core reads the live table (lambda through the 52-way multiplexer, and the frame width) only
# when it starts a CTU and never while it acknowledges, so the table is still while it is captured
set live_table [get_cells {u_config.live_lambda* u_config.live_width*}]
set_max_delay $core_period -ignore_clock_latency -from $live_table -to [get_clocks core_clk]
set_false_path -hold -from $live_table -to [get_clocks core_clk]

# Scan ports into and out of the ring domain (chains of ring flops, the ring's clock gates)
set_max_delay $core_period -ignore_clock_latency -from $scan_inputs -to [get_clocks ring_clk]
set_false_path -hold -from $scan_inputs -to [get_clocks ring_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to $scan_outputs
set_false_path -hold -from [get_clocks ring_clk] -to $scan_outputs
