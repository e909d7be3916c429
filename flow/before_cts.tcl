# Before the clock tree

source $::env(DESIGN_FLOW_DIR)/rules.tcl

# SRAM clock pins off the clock net
# The tree builder balances the SRAM clock pins as sinks of the top of the tree, and their spread
# over the die made the whole core_clk tree three levels deeper (3.18 ns of latency against 2.67
# in its own estimate). The pins are taken off here and get a tree of their own after the tree
# is built (cts.tcl). Each instance keeps the name of its pins' net as a property.
set block [ord::get_db_block]
set parked 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {![get_property $pin is_register_clock]} continue
    set iterm [$inst findITerm [get_property $pin name]]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    odb::dbStringProperty_create $inst "clock_net_[get_property $pin name]" [$net getName]
    $iterm disconnect
    incr parked
  }
}
utl::info FLW 915 "$parked SRAM clock pins taken off their clock nets for the tree."

# Slew limit of the trees
# The trees are built and repaired under the 0.5 ns that held every net before the data nets got
# 1.28 ns, which kept the root nets of run 009 within 0.5 ns. cts.tcl sources the constraints
# again once the trees stand.
set_max_transition 0.5 [current_design]

# Capture-flop boxes off
# The boxes of floorplan.tcl hold the SRAM capture flops over their read pins through placement.
# Buffers that later repair adds join no group and were legalized into them, which breaks the
# boxes' placement rule, so the boxes go before the tree with the flops placed where they are.
set capture_regions 0
foreach region [$block getRegions] {
  if {![string match capture_* [$region getName]]} continue
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  incr capture_regions
}
utl::info FLW 919 "$capture_regions capture-flop boxes removed before the tree."
