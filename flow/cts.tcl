# After the clock tree

set block [ord::get_db_block]

proc timing_pin {iterm} {
  set name [[$iterm getMTerm] getName]
  foreach pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]]] {
    if {[get_property $pin name] eq $name} {
      return $pin
    }
  }
  error "no timing pin for [[$iterm getInst] getName]/$name"
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}

# Nets of a clock tree ahead of its gates, in the clock's own polarity and driven by a cell of
# strength 4 or more, as {net arrival}. clock_role comes from rules.tcl, which the hook before
# the tree has sourced in this session.
proc tree_taps {source} {
  set taps {}
  set pending [list [list $source 0]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [clock_role $master] ne "buffer"} continue
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set pin [timing_pin $output]
        set function [get_property [get_property $pin liberty_port] function]
        set flips [expr {[string match !* $function] ? !$inverted : $inverted}]
        lappend pending [list [$output getNet] $flips]
        if {!$flips && [regexp {_(\d+)$} [$master getName] match strength] && $strength >= 4} {
          lappend taps [list [$output getNet] [get_property $pin arrival_max_rise]]
        }
      }
    }
  }
  return $taps
}

proc distance_to_net {x y net} {
  set nearest {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  expr {$nearest / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# SRAM clock tree
# The SRAM clock pins taken off before the tree (before_cts.tcl) get a tree of their own, built in
# a second pass from one buffer at their centre. The buffer is then fed from the net of the
# register tree that keeps the insertion delay lowest without clocking an SRAM ahead of the
# earliest register.
set sram_pins [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set property [odb::dbStringProperty_find $inst "clock_net_[[$iterm getMTerm] getName]"]
    if {$property ne "NULL" && [$iterm getNet] eq "NULL"} {
      dict lappend sram_pins [$property getValue] $iterm
    }
  }
}

set_propagated_clock [all_clocks]
set root_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
dict for {source_name iterms} $sram_pins {
  set source [$block findNet $source_name]
  estimate_parasitics -placement

  # Registers of this clock, clock gates left out
  set registers {}
  foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $port]]
      if {$bterm eq "NULL" || [$bterm getNet] ne $source} continue
      foreach pin [all_registers -clock $clock -clock_pins] {
        set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
        if {[$master findMTerm GCLK] eq "NULL"} {
          lappend registers $pin
        }
      }
    }
  }
  set target [mean_arrival $registers]
  set taps [tree_taps $source]

  # Root buffer at the centre of the pins
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set net [odb::dbNet_create $block ${source_name}_sram]
  $net setSigType CLOCK
  set root [odb::dbInst_create $block $root_master ${source_name}_sram_root]
  $root setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
  $root setPlacementStatus PLACED
  [$root findITerm X] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  detailed_placement
  lassign [$root getLocation] x y
  set input [$root findITerm A]

  # Tree from the nearest tap, to learn its own latency
  # Each SRAM pin gets a leaf buffer of its own (no two pins lie within 50 um). A leaf net shared
  # by two macros ran about 80 um of met4 into each pin, reached the driver only through other
  # met4, and broke the sign-off's antenna rule at the pin, which the flow's own check passed.
  set nearest [lindex [lsort -real -index 1 [lmap tap $taps {list [lindex $tap 0] [distance_to_net $x $y [lindex $tap 0]]}]] 0 0]
  $input connect $nearest
  # The tree keeps to the buf and clkinv families. Left to choose, the builder took inverters of
  # other families on one placement (bufinv_16 leaves, a clkinvlp_2 in a branch), and the SRAM
  # pins then spread over 0.36 ns, against 0.09 ns with these families.
  set tree_cells [concat [lmap size {1 2 4 6 8 12 16} {string cat sky130_fd_sc_hd__buf_ $size}] \
    [lmap size {1 2 4 8 16} {string cat sky130_fd_sc_hd__clkinv_ $size}]]
  clock_tree_synthesis {*}$::cts_args -sink_clustering_max_diameter 50 -buf_list $tree_cells -clk_nets [$net getName]
  estimate_parasitics -placement
  set pins [lmap iterm $iterms {timing_pin $iterm}]
  set own [expr {[mean_arrival $pins] - [get_property [timing_pin $input] arrival_max_rise]}]

  # Feed
  # Each tap whose arrival plus the tree's own latency lies within 0.3 ns of the registers' mean
  # is tried straight, and each that lies up to 0.7 ns early is tried through a delay buffer too
  # (the nearest guess if none lies in the window). Each is judged by the latest arrival at the
  # registers and SRAMs, plus the time by which an SRAM leads the earliest register, plus 0.1 ns
  # per mm of feed, since a long feed loads the register tree. The delay buffer serves where the
  # tree's levels leave no tap at the right arrival: on the first layout of 262a7ae the best
  # straight tap clocked the SRAMs 0.1 ns after the latest register, 3.52 ns at ss at sign-off
  # against the 3.5 ns insertion limit, and an earlier tap through one bufbuf_8 put them inside
  # the registers' spread.
  set delay_master [[ord::get_db] findMaster sky130_fd_sc_hd__bufbuf_8]
  set delay [odb::dbInst_create $block $delay_master ${source_name}_sram_delay]
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  set delay_net [odb::dbNet_create $block ${source_name}_sram_delayed]
  $delay_net setSigType CLOCK
  [$delay findITerm X] connect $delay_net
  set delay_input [$delay findITerm A]

  set guesses [lsort -real -index 1 [lmap tap $taps {list [lindex $tap 0] [expr {[lindex $tap 1] + $own - $target}]}]]
  set trials {}
  foreach guess $guesses {
    lassign $guess tap_net offset
    if {abs($offset) <= 0.3} {
      lappend trials [list $tap_net 0]
    }
    if {$offset >= -0.7 && $offset <= 0.3} {
      lappend trials [list $tap_net 1]
    }
  }
  if {![llength $trials]} {
    set nearest [lindex [lsort -real -index 1 [lmap guess $guesses {list [lindex $guess 0] [expr {abs([lindex $guess 1])}]}]] 0 0]
    set trials [list [list $nearest 0]]
  }

  set best {}
  foreach trial $trials {
    lassign $trial tap_net delayed
    $input disconnect
    $delay_input disconnect
    if {$delayed} {
      $delay_input connect $tap_net
      $input connect $delay_net
    } else {
      $input connect $tap_net
    }
    estimate_parasitics -placement
    set register_arrivals [lsort -real [lmap pin $registers {get_property $pin arrival_max_rise}]]
    set sram_arrivals [lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]]
    set latest [expr {max([lindex $register_arrivals end], [lindex $sram_arrivals end])}]
    set lead [expr {max(0.0, [lindex $register_arrivals 0] - [lindex $sram_arrivals 0])}]
    set cost [expr {$latest + $lead + 0.0001 * [distance_to_net $x $y $tap_net]}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $tap_net $delayed]
    }
  }

  lassign $best cost tap_net delayed
  $input disconnect
  $delay_input disconnect
  if {$delayed} {
    $delay_input connect $tap_net
    $input connect $delay_net
  } else {
    $input connect $tap_net
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $delay_net
  }
  estimate_parasitics -placement
  set register_arrivals [lsort -real [lmap pin $registers {get_property $pin arrival_max_rise}]]
  set sram_arrivals [lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]]
  utl::info FLW 916 [format "%d SRAM clock pins of %s fed from %s%s: %.3f to %.3f ns, registers %.3f to %.3f ns." \
    [llength $pins] $source_name [$tap_net getName] [expr {$delayed ? " through a delay buffer" : ""}] \
    [lindex $sram_arrivals 0] [lindex $sram_arrivals end] [lindex $register_arrivals 0] [lindex $register_arrivals end]]
}

# Constraints again, with port budgets against the built tree
set ::clock_tree_built 1
source $::env(FUNC_SDC)
source $::env(DESIGN_FLOW_DIR)/sram_hold.tcl
estimate_parasitics -placement

# Trunk rule and padding
source $::env(DESIGN_FLOW_DIR)/rules.tcl

# Port nets of the resets
# The repairs stacked another buffer on these nets in each of their rounds, at one spot below the
# pin: 12 in series after the tree and 23 after global routing on core_rst_n, which took 4 ns of
# the shift mode's bound from core_rst_n to the registers. Their functional paths have
# nanoseconds to spare and need no repair, so the nets are left alone until the repairs after
# global routing are done.
set_dont_touch [get_nets {core_rst_n ring_rst_n}]

# Repair with the built tree
source $::env(DESIGN_FLOW_DIR)/repair_settings.tcl
repair_timing_helper
source $::env(DESIGN_FLOW_DIR)/macro_diodes.tcl
detailed_placement
check_placement -verbose

# Timing summary
estimate_parasitics -placement
source $::env(DESIGN_FLOW_DIR)/timing_report.tcl
report_stage_timing 4_cts
