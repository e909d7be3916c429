# After global routing

# Nets held by case analysis
# The constraints hold scan_mode low, so timing, and every repair with it, skips the nets behind
# that port, slews included: its buffer tree to the test enables of the clock gates reached
# 1.1 ns against the 0.5 ns limit. Those nets are repaired here with the case analysis lifted.
unset_case_analysis [get_ports scan_mode]
estimate_parasitics -global_routing
repair_design
set_case_analysis 0 [get_ports scan_mode]

# The reset port nets held since the tree are free again for the port buffers and the antenna
# repair
unset_dont_touch [get_nets {core_rst_n ring_rst_n}]
global_route -start_incremental
source $::env(DESIGN_FLOW_DIR)/port_buffers.tcl
detailed_placement
global_route -end_incremental

# Trunk rule and padding again, for the nets and cells of the repairs
source $::env(DESIGN_FLOW_DIR)/rules.tcl

# Antenna repair
# The margin keeps the ratios clear of the limit, since the detailed routes come out longer
repair_antennas -ratio_margin 30
global_connect
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# Keepouts beside the supplies along the trunks
utl::info FLW 914 "Trunk keepouts beside supply shapes: [add_trunk_keepouts $::trunk_nets]."

# Timing summary
estimate_parasitics -global_routing
source $::env(DESIGN_FLOW_DIR)/timing_report.tcl
report_stage_timing 5_1_grt
