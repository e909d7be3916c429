# Layout flow settings of the rough-mode-decision block, by stage

export DESIGN_NAME = rmd
export DESIGN_NICKNAME = rmd
export PLATFORM = sky130hd

export DESIGN_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(DESIGN_FLOW_DIR)/..)

# Netlist and constraints
# The netlist comes from synthesis through the project Makefile, which copies it into the
# results folder as 1_2_yosys.v. FUNC_SDC keeps the path for the hook after the tree, where
# SDC_FILE is no longer set. SCAN_PORTS_FREE leaves scan_en free in the SDC, so that repair
# also sees the shift paths.
export SDC_FILE = $(PROJECT_DIR)/constraints/rmd_func.sdc
export FUNC_SDC = $(SDC_FILE)
export SCAN_PORTS_FREE = 1

# Libraries
# Slow and fast corners; the SRAMs have a typical view only, which serves both. The SRAM Liberty
# and LEF are run-time copies made by the project Makefile (no 0.04 ns slew limit, antenna area
# on the inputs).
PDK_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_MACROS = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LIBS = $(foreach macro,$(SRAM_MACROS),$(RUNTIME_VIEWS)/$(macro)_TT_1p8V_25C.lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PDK_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
export FAST_LIB_FILES = $(PDK_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(RUNTIME_VIEWS)/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)

# Floorplan
# floorplan.tcl sets the outline (fixed at RTL freeze) before the rows are made, and places the
# macros after.
export PRE_FLOORPLAN_TCL = $(DESIGN_FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(DESIGN_FLOW_DIR)/io.tcl
export TAP_DISTANCE = 14
export TAPCELL_TCL = $(DESIGN_FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(DESIGN_FLOW_DIR)/pdn.tcl
export PRE_PDN_TCL = $(DESIGN_FLOW_DIR)/rules.tcl
export MACRO_PLACE_HALO = 2 2

# Repair
# Slews are repaired to 10% under their limits at placement, since the detailed routes come out
# longer than the estimates. The limits are 1.28 ns on data nets (the SDC) and 0.5 ns at the SRAM
# inputs (their run-time Liberty). Global routing sets a margin of its own in global_route.tcl.
export SLEW_MARGIN = 10

# Place
# At 0.55 the datapath packed into the middle of the die and overflowed global routing there. The
# 720p30 part keeps 0.40, since at 0.30 its datapath spread no further and global routing ended 6
# tracks over.
# Timing-driven placement stays on in both parts. Its buffer trees are about 3,000 cells in the
# 720p30 part, but without it 133 endpoints missed 12.82 ns after placement (worst -1.15 ns), and
# the repair after the tree then added 759 more cells than it saved.
export PLACE_DENSITY = 0.40
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_FLOW_DIR)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(DESIGN_FLOW_DIR)/rules.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(DESIGN_FLOW_DIR)/rules.tcl

# The 720p30 part's two hot spots (the reference fetch's active arrays, the projection's slope
# network) are short of met2 alone. Their small AOI and mux cells carry about twice the pins per
# um2 of the datapath, which the placer's area-based density does not see. One site of room on
# each side in global placement lowers their pin density most, and took the gcells over their
# derated tracks from 236 to 76 and the worst placed setup from +0.293 to +0.549 ns (run 019a).
ifeq ($(PART),p30)
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
endif

# Clock tree
# The SRAM clock pins are taken off the clock net before the tree is built and get a tree of
# their own in the hook after it. Timing repair runs in that hook too, once the port budgets
# follow the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(DESIGN_FLOW_DIR)/before_cts.tcl
export POST_CTS_TCL = $(DESIGN_FLOW_DIR)/cts.tcl
# Hold is repaired at the fast corner to this margin over the SDC's 50 ps uncertainty. The
# 720p30 part's margin covers the widest gap seen between the flow's hold after global routing,
# its last repair, and the sign-off's in either mode: 0.054 ns on run 018's endpoints under
# 0.3 ns. We add 0.02 ns for the paths that a new layout routes differently and round up to
# 10 ps. At 0.15 ns the part had 1,065 hold buffers, 1,049 of them on the ring's staging chain,
# whose hops at 20 MHz read 0.10 to 0.16 ns unbuffered (run 019e).
# The 2-lane part's widest gap on release 2.0's layout was 0.067 ns (run 021). The 720p30 part's
# gap grew by 0.016 ns on its new layout, so the allowance is twice that, and the margin is
# 0.10 ns. The SRAM input pins keep 2.0's 0.15 ns (sram_hold.tcl), since flow and sign-off read
# the same typical-only SRAM view there.
ifeq ($(PART),p30)
export HOLD_SLACK_MARGIN = 0.08
else
export HOLD_SLACK_MARGIN = 0.10
export SRAM_HOLD_MARGIN = 0.15
endif

# Repairs of the 2-lane part
# Setup is repaired to +0.40 ns, the part's goal at 90 MHz, plus the widest gap between the
# flow's setup after global routing and the sign-off's on 2.0's layout (0.069 ns, run 021) and
# an allowance, 0.50 ns in all. The margin and the moves hold for the repairs after the tree and
# after global routing (cts.tcl, global_route.tcl), not for the one before placement, so that
# the placement and the pins stay release 2.0's. The repairs size, swap pins and buffer, but
# rebuild no logic:
# the rebuilt cones decompose complex gates into two-input ones, and they added 2,400 to 3,300
# cells where they ran (run 022). The repair after global routing keeps 40% of each
# slew limit in hand, since the extracted slews of 2.0's layout came out at most 1.6 times its
# global-route estimates (run 021). The clock trees are built of inverters, whose leaves take a
# quarter to a third of the internal power of the buffers they replace, and aim at 0.22 ns at
# the registers at ss, 0.12 ns at tt against the 0.15 ns limit there, which leaves each leaf
# more registers. Two sizes of delay buffer join them for delay: of inverters alone, the builder
# delayed the root of ring_clk's tree with a chain of clkinv_1 cells whose hops routed on met2
# and broke the trunk rule (run 022).
ifeq ($(PART),p60)
export REPAIR_SETUP_MARGIN = 0.50
export REPAIR_SETUP_MOVES = unbuffer,size,swap,buffer
export GRT_SLEW_MARGIN = 40
CLOCK_TREE_CELLS = clkinv_1 clkinv_2 clkinv_4 clkinv_8 clkinv_16 inv_2 inv_4 inv_6 inv_8 inv_12 inv_16 \
  bufbuf_8 bufbuf_16
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_slew 0.22 \
  -buf_list "$(addprefix sky130_fd_sc_hd__,$(CLOCK_TREE_CELLS))"
endif

# Route
# Signals on met1 to met4, met5 for power only; clock trunks on met3 and met4. After global
# routing, the nets behind scan_mode are repaired and antennas are repaired with a margin, in
# place of the stock repair there; the stock loop repairs antennas again after detailed routing.
# The SRAM pins beside reserved met4 tracks get fixed stubs before detailed routing.
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_FLOW_DIR)/global_route.tcl
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_FLOW_DIR)/after_global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(DESIGN_FLOW_DIR)/antennas.tcl

# Finish
# Metal fill, kept off the reserved met4 tracks, then timing on parasitics extracted for each
# corner.
export USE_FILL = 1
export POST_DENSITY_FILL_TCL = $(DESIGN_FLOW_DIR)/fill_tracks.tcl
export POST_FINAL_REPORT_TCL = $(DESIGN_FLOW_DIR)/final_report.tcl
