# Before global routing

source $::env(DESIGN_FLOW_DIR)/rules.tcl

# met2 gets half the stock derating. Cells have no pins on it, and with 0.2 the datapath's
# vertical demand overflowed a few hundred gcell edges that detailed routing then filled clean.
# met4 keeps 0.2, which stands for the reserved tracks that global routing does not count.
set_global_routing_layer_adjustment met2 0.1

# Slew and load margins for the repair after global routing. Extracted wires come out longer
# than the estimates, and the antenna repair after detailed routing adds load, so that a margin
# of 30% still left slews of 0.51 ns against the 0.5 ns limit.
set ::env(SLEW_MARGIN) 50
set ::env(CAP_MARGIN) 30

# The 2-lane part sets a slew margin of its own, and its setup margin and moves (config.mk)
if {[info exists ::env(GRT_SLEW_MARGIN)]} {
  set ::env(SLEW_MARGIN) $::env(GRT_SLEW_MARGIN)
}
source $::env(DESIGN_FLOW_DIR)/repair_settings.tcl
