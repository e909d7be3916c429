# Functional ECO on the routed database
# The patch data (flow/eco_cones.py) names the register pins whose logic changed, the cones that
# now drive them and any new register. Only the new cells move: every other cell stays where it
# is, and only the nets whose pins change are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_DESIGN) [file rootname $::env(ECO_DESIGN)].sdc
set_propagated_clock [all_clocks]
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(ECO_REPORT) w]
set start_cells [llength [$block getInsts]]

proc note {message} {
  puts $::report $message
  utl::info FLW 950 $message
}

# Names from the synthesized netlist carry bare brackets, the database escapes them
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco_function: no instance $name in the database"
  }
  return $inst
}

proc find_iterm {reference} {
  set slash [string last / $reference]
  set inst [find_inst [string range $reference 0 [expr {$slash - 1}]]]
  set iterm [$inst findITerm [string range $reference [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "eco_function: no pin $reference in the database"
  }
  return $iterm
}

proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

# Nets whose pins change are routed again
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched $net 1
  }
}

# Released fan-in cones of the changed pins, down to registers, ports and macros, whose size
# bounds what the ECO may remove and reroute
proc sequential_master {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
set cone_cells [dict create]
set cone_nets [dict create]
set pending {}
foreach entry $eco_changed_pins {
  lassign $entry name pin
  lappend pending [[find_iterm $name/$pin] getNet]
}
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {$net eq "NULL" || [dict exists $cone_nets $net]} continue
  dict set cone_nets $net 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [sequential_master [$inst getMaster]] || [dict exists $cone_cells $inst]} continue
    dict set cone_cells $inst 1
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend pending [$input getNet]
      }
    }
  }
}
note "Released cones of the changed pins: [dict size $cone_cells] cells, [dict size $cone_nets] nets."

# Filler cells out, and incremental global routing from the routes as they are
source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(DESIGN_FLOW_DIR)/global_route.tcl
remove_fillers
global_route -start_incremental

# New cells and nets
# Registers take the scan twin of the synthesized flip-flop, as at the floorplan.
set new_insts {}
set eco_nets [dict create]
proc eco_net {name} {
  if {![dict exists $::eco_nets $name]} {
    dict set ::eco_nets $name [odb::dbNet_create $::block $name]
  }
  return [dict get $::eco_nets $name]
}

proc reference_net {kind value} {
  switch $kind {
    net {
      return [eco_net $value]
    }
    pin {
      set iterm [find_iterm $value]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block eco_net_[string map {/ _ [ _ ] _ $ _ . _} $value]]
        $iterm connect $net
      }
      touch $net
      return $net
    }
    port {
      set bterm [$::block findBTerm $value]
      if {$bterm eq "NULL"} {
        error "eco_function: no port $value"
      }
      error "eco_function: the cone reads port $value directly, which needs a port buffer of its own"
    }
    default {
      error "eco_function: $kind $value is not handled"
    }
  }
}

foreach entry $eco_new_cells {
  lassign $entry name master_name
  if {![regsub {^sky130_fd_sc_hd__(dfxtp|edfxtp|dfrtp|dfstp|dfxbp|edfxbp|dfrbp|dfsbp)_} $master_name {sky130_fd_sc_hd__s\1_} scan_name]} {
    error "eco_function: new cell $name ($master_name) has no scan twin"
  }
  set master [$db findMaster $scan_name]
  if {$master eq "NULL"} {
    error "eco_function: no master $scan_name"
  }
  # The database keeps the brackets of a register's name escaped, as the netlist's other
  # registers have them, so that the DEF and the extracted parasitics name it alike
  lappend new_insts [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
}
foreach entry $eco_gates {
  lassign $entry name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco_function: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend new_insts $inst
  foreach pin $pins {
    lassign $pin pin_name kind value
    set net [reference_net $kind $value]
    [$inst findITerm $pin_name] connect $net
    touch $net
  }
}
note "New cells: [llength $eco_new_cells] registers, [llength $eco_gates] gates."
set patch_nets [dict create]
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      dict set patch_nets [$iterm getNet] 1
    }
  }
}
note "Nets on the new cells before the clock and scan links: [dict size $patch_nets]."

# Changed pins onto their new cones
set lost_loads {}
foreach entry $eco_changed_pins {
  lassign $entry name pin target
  set iterm [find_iterm $name/$pin]
  set old [$iterm getNet]
  $iterm disconnect
  lappend lost_loads $old
  touch $old
  set net [reference_net {*}[lindex $target 0]]
  $iterm connect $net
  touch $net
}
note "Changed pins: [llength $eco_changed_pins]."

# Pins of new registers: data from their cones, enables shared with the kept registers
set clock_pins {}
foreach entry $eco_new_pins {
  lassign $entry name pin kind target
  set iterm [[find_inst $name] findITerm $pin]
  switch $kind {
    cone {
      set net [reference_net {*}[lindex $target 0]]
    }
    reuse {
      set net [[find_iterm $target] getNet]
    }
    clock {
      lappend clock_pins [list $iterm [find_iterm $target]]
      continue
    }
  }
  $iterm connect $net
  touch $net
}

# Gates that drive nothing any more
# Antenna diodes on such a net go with it.
proc is_diode {inst} {
  return [string match *diode* [[$inst getMaster] getName]]
}

proc sequential {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc dead {inst} {
  if {[[$inst getMaster] isBlock] || [sequential $inst]} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} {
      return 0
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![is_diode [$load getInst]]} {
        return 0
      }
    }
  }
  return [expr {$outputs > 0}]
}

set removed 0
set removed_names {}
set pending {}
foreach net $lost_loads {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend pending [[$iterm getInst] getName]
    }
  }
}
while {[llength $pending]} {
  set pending [lassign $pending name]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![dead $inst]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend removed_names [[$load getInst] getName]
          odb::dbInst_destroy [$load getInst]
          incr removed
        }
      }
      dict unset touched $net
      odb::dbNet_destroy $net
    } else {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [$other getInst] ne $inst} {
          lappend pending [[$other getInst] getName]
        }
      }
      touch $net
    }
  }
  lappend removed_names $name
  odb::dbInst_destroy $inst
  incr removed
}
note "Cells removed as dead logic: $removed."
foreach name [lsort $removed_names] {
  puts $report "  removed $name"
}

# Placement of the new cells
# Each new cell starts at the centre of the cells it connects to, the new ones once they have a
# place, and is then legalized with every other cell locked.
proc centre {inst placed} {
  set xs {}
  set ys {}
  foreach net [signal_nets $inst] {
    if {[llength [$net getITerms]] > 40} continue
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      if {$other eq $inst || ![dict exists $placed $other]} continue
      lassign [$other getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    return {}
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

set placed [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    dict set placed $inst 1
  }
}
set unplaced $new_insts
for {set pass 0} {$pass < 20 && [llength $unplaced]} {incr pass} {
  set waiting {}
  foreach inst $unplaced {
    set location [centre $inst $placed]
    if {![llength $location]} {
      lappend waiting $inst
      continue
    }
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    dict set placed $inst 1
  }
  set unplaced $waiting
}
if {[llength $unplaced]} {
  error "eco_function: [llength $unplaced] new cells connect to no placed cell"
}

source $::env(DESIGN_FLOW_DIR)/rules.tcl
proc legalize_new {} {
  set moving [dict create]
  foreach name $::movable {
    set inst [$::block findInst $name]
    if {$inst ne "NULL"} {
      dict set moving $inst 1
    }
  }
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $moving $inst]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst [dict keys $moving] {
    foreach net [signal_nets $inst] {
      touch $net
    }
  }
}
set movable {}
foreach inst $new_insts {
  lappend movable [$inst getName]
}
legalize_new

# Clock of each new register from the nearest leaf of the tree that clocks its neighbours
# The tree is walked up from the neighbour's leaf through buffers and inverters to the gate or port
# that roots it, and down again to every leaf.
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc tree_buffer {inst} {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && ![sequential $inst]}]
}

foreach pair $clock_pins {
  lassign $pair iterm neighbour
  set root [$neighbour getNet]
  while {1} {
    set driver [clock_driver $root]
    if {$driver eq "" || ![tree_buffer $driver]} break
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} {
        set root [$input getNet]
      }
    }
  }
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set sinks 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      if {[tree_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        set sinks 1
      }
    }
    if {$sinks} {
      lappend leaves $net
    }
  }
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  foreach leaf $leaves {
    set driver [clock_driver $leaf]
    if {$driver eq ""} continue
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco_function: no leaf found for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  touch $best
  note "Clock of [[$iterm getInst] getName]: leaf [$best getName] of [llength $leaves] under [$root getName],\
    its driver [format %.1f [expr {$best_distance / double($::dbu)}]] um away."
}

# Scan: each new register joins the chain of the nearest scan flop of its clock, after it
# The flop that followed on the chain then takes the new register's output, and any hold buffers
# of that link stay in front of the new register.
proc scan_successor {flop} {
  set pending [list [[$flop findITerm Q] getNet]]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      if {[[$load getMTerm] getName] eq "SCD"} {
        return $load
      }
      if {[tree_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return ""
}

foreach pair $clock_pins {
  lassign $pair iterm neighbour
  set flop [$iterm getInst]
  lassign [$flop getLocation] x y
  set best ""
  foreach load [[$iterm getNet] getITerms] {
    set other [$load getInst]
    if {$other eq $flop || [$other findITerm SCD] eq "NULL"} continue
    set successor [scan_successor $other]
    if {$successor eq ""} continue
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_successor $successor
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco_function: no scan flop on the leaf of [$flop getName]"
  }
  set link [$best_successor getNet]
  $best_successor disconnect
  $best_successor connect [[$flop findITerm Q] getNet]
  [$flop findITerm SCD] connect $link
  [$flop findITerm SCE] connect [[$best findITerm SCE] getNet]
  foreach net [list $link [[$flop findITerm Q] getNet] [[$best findITerm SCE] getNet]] {
    touch $net
  }
  note "Scan: [$flop getName] after [$best getName] and before [[$best_successor getInst] getName]."
}

# Repair of the changed logic
# Every cell and net that the ECO did not touch is held, so that the repairs work on the new
# logic and leave the rest of the released layout alone.
global_connect
set held {}
foreach inst [$block getInsts] {
  if {[$inst getName] in $movable || [$inst isDoNotTouch]} continue
  $inst setDoNotTouch 1
  lappend held $inst
}
set held_nets {}
foreach net [$block getNets] {
  if {[dict exists $touched $net] || [$net isSpecial] || [$net isDoNotTouch]} continue
  $net setDoNotTouch 1
  lappend held_nets $net
}
foreach inst [$block getInsts] {
  set before([$inst getName]) 1
}
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
set repair_cells 0
foreach inst [$block getInsts] {
  if {![info exists before([$inst getName])]} {
    lappend movable [$inst getName]
    incr repair_cells
  }
}
legalize_new
note "Repair cells: $repair_cells."

# Routing of the changed nets
# The held nets keep their wires, and antenna repair works on the changed nets alone.
dict for {net unused} $touched {
  if {![catch {$net getName}] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
note "Nets routed again: [dict size $touched]."
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

source $::env(DESIGN_FLOW_DIR)/rules.tcl
repair_antennas -ratio_margin 30 -spare_given
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 5} {
  repair_antennas -spare_given
  detailed_route {*}$route_args
  incr antenna_rounds
}
foreach inst $held {
  if {![catch {$inst getName}]} {
    $inst setDoNotTouch 0
  }
}
foreach net $held_nets {
  if {![catch {$net getName}]} {
    $net setDoNotTouch 0
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Chains as they now run, from each scan input to its scan output
set chain_report [open $::env(ECO_SCAN_REPORT) w]
puts $chain_report "# chain domain length first last"
set old_report [open $::env(SCAN_CHAIN_REPORT)]
foreach line [split [read $old_report] \n] {
  if {[string match #* $line] || [llength $line] < 5} continue
  lassign $line index domain length first last
  set flop [find_inst $first]
  set chain [list $flop]
  while {1} {
    set successor [scan_successor $flop]
    if {$successor eq ""} break
    set flop [$successor getInst]
    lappend chain $flop
    if {[llength $chain] > 2 * $length} {
      error "eco_function: chain $index does not end"
    }
  }
  puts $chain_report [format "%d %s %d %s %s" $index $domain [llength $chain] [[lindex $chain 0] getName] \
    [[lindex $chain end] getName]]
  note "Chain $index: [llength $chain] flops (was $length)."
}
close $old_report
close $chain_report

note "Cells: $start_cells before, [llength [$block getInsts]] after (fillers included)."
close $report
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_RESULT)
orfs_write_sdc $::env(RESULTS_DIR)/[file rootname $::env(ECO_RESULT)].sdc
