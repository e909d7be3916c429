# ECO on a routed design for the clock trunk rule and the padding of wide cells

source $::env(SCRIPTS_DIR)/load.tcl
set design_file 5_route.odb
if {[info exists ::env(ECO_DESIGN)]} {
  set design_file $::env(ECO_DESIGN)
}
set result_file $design_file
if {[info exists ::env(ECO_RESULT)]} {
  set result_file $::env(ECO_RESULT)
}
load_design $design_file [file rootname $design_file].sdc
set_propagated_clock [all_clocks]

# Trunk nets, their rule and the padding
# Nets that were routed with a trunk rule are noted first, because only these can need a wider one
set routed_with_rule [dict create]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [string match clock_trunk* [[$net getNonDefaultRule] getName]]} {
    dict set routed_with_rule [$net getName] 1
  }
}
source $::env(DESIGN_FLOW_DIR)/rules.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set pin_reach [expr {round(2.0 * $dbu)}]
set supply_window [expr {round(5.0 * $dbu)}]
set bucket [expr {5 * $dbu}]
set lowest_trunk_layer [[$tech findLayer met3] getNumber]
set highest_trunk_layer [[$tech findLayer met4] getNumber]
set trunk_layers {met3 met4}
foreach name $trunk_layers {
  set layer [$tech findLayer $name]
  set spacing_limit($name) [expr {2 * [$layer getSpacing]}]
  set keepout_bloat($name) [$layer getSpacing]
}

# Shapes of a net as {layer x1 y1 x2 y2}, wires and special wires, vias by layer
proc via_shapes {via x y layers} {
  set shapes {}
  foreach box [$via getBoxes] {
    set name [[$box getTechLayer] getName]
    if {[llength $layers] && $name ni $layers} continue
    lappend shapes [list $name [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $shapes
}

proc net_shapes {net {layers {}}} {
  set shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lappend shapes {*}[via_shapes $via {*}[$shape getViaXY] $layers]
        } else {
          set name [[$shape getTechLayer] getName]
          if {[llength $layers] && $name ni $layers} continue
          lappend shapes [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        lappend shapes {*}[via_shapes $via {*}[$sbox getViaXY] $layers]
      } else {
        set name [[$sbox getTechLayer] getName]
        if {[llength $layers] && $name ni $layers} continue
        lappend shapes [list $name [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  return $shapes
}

# Spans of a shape along its length that lie beyond the reach of every pin of its net
proc spans_beyond_pins {net x1 y1 x2 y2} {
  set along_x [expr {$x2 - $x1 >= $y2 - $y1}]
  set covered {}
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getBBox]
  }
  foreach box $pins {
    set bx1 [expr {[$box xMin] - $::pin_reach}]
    set by1 [expr {[$box yMin] - $::pin_reach}]
    set bx2 [expr {[$box xMax] + $::pin_reach}]
    set by2 [expr {[$box yMax] + $::pin_reach}]
    if {$along_x && $by1 <= $y1 && $by2 >= $y2 && $bx1 < $x2 && $bx2 > $x1} {
      lappend covered [list [expr {max($bx1, $x1)}] [expr {min($bx2, $x2)}]]
    } elseif {!$along_x && $bx1 <= $x1 && $bx2 >= $x2 && $by1 < $y2 && $by2 > $y1} {
      lappend covered [list [expr {max($by1, $y1)}] [expr {min($by2, $y2)}]]
    }
  }
  set start [expr {$along_x ? $x1 : $y1}]
  set end [expr {$along_x ? $x2 : $y2}]
  set spans {}
  foreach span [lsort -integer -index 0 $covered] {
    lassign $span from to
    if {$from > $start} {
      lappend spans [list $start [expr {min($from, $end)}]]
    }
    set start [expr {max($start, $to)}]
  }
  if {$start < $end} {
    lappend spans [list $start $end]
  }
  set boxes {}
  foreach span $spans {
    lassign $span from to
    if {$along_x} {
      lappend boxes [list $from $y1 $to $y2]
    } else {
      lappend boxes [list $x1 $from $x2 $to]
    }
  }
  return $boxes
}

# Faults of rule 1 as {kind trunk layer box other other_box gap}: shapes of a trunk off met3 and
# met4 beyond pin access, and shapes of other nets closer than twice the minimum spacing on met3
# and met4
proc trunk_faults {} {
  set faults {}
  array set trunk_bucket {}
  set trunk_names [dict create]
  foreach net $::trunk_nets {
    dict set trunk_names [$net getName] 1
    foreach shape [net_shapes $net] {
      lassign $shape name x1 y1 x2 y2
      set number [[$::tech findLayer $name] getNumber]
      if {$name in $::trunk_layers} {
        set limit $::spacing_limit($name)
        for {set bx [expr {($x1 - $limit) / $::bucket}]} {$bx <= ($x2 + $limit) / $::bucket} {incr bx} {
          for {set by [expr {($y1 - $limit) / $::bucket}]} {$by <= ($y2 + $limit) / $::bucket} {incr by} {
            lappend trunk_bucket($name,$bx,$by) [list $net $x1 $y1 $x2 $y2]
          }
        }
      } elseif {$number < $::lowest_trunk_layer} {
        foreach box [spans_beyond_pins $net $x1 $y1 $x2 $y2] {
          lappend faults [list layer $net $name $box NULL {} 0]
        }
      } elseif {$number > $::highest_trunk_layer} {
        lappend faults [list layer $net $name [list $x1 $y1 $x2 $y2] NULL {} 0]
      }
    }
  }
  foreach net [$::block getNets] {
    set own [dict exists $trunk_names [$net getName]]
    foreach shape [net_shapes $net $::trunk_layers] {
      lassign $shape name x1 y1 x2 y2
      set limit $::spacing_limit($name)
      set tested [dict create]
      for {set bx [expr {$x1 / $::bucket}]} {$bx <= $x2 / $::bucket} {incr bx} {
        for {set by [expr {$y1 / $::bucket}]} {$by <= $y2 / $::bucket} {incr by} {
          if {![info exists trunk_bucket($name,$bx,$by)]} continue
          foreach entry $trunk_bucket($name,$bx,$by) {
            if {[dict exists $tested $entry]} continue
            dict set tested $entry 1
            lassign $entry trunk tx1 ty1 tx2 ty2
            if {$trunk eq $net} continue
            # A pair of trunks is told once
            if {$own && [string compare [$net getName] [$trunk getName]] < 0} continue
            set dx [expr {max(0, max($tx1 - $x2, $x1 - $tx2))}]
            set dy [expr {max(0, max($ty1 - $y2, $y1 - $ty2))}]
            set gap [expr {hypot($dx, $dy)}]
            if {$gap < $limit} {
              lappend faults [list spacing $trunk $name [list $tx1 $ty1 $tx2 $ty2] $net [list $x1 $y1 $x2 $y2] $gap]
            }
          }
        }
      }
    }
  }
  return $faults
}

# Faults of rule 2 as {wide_inst neighbour}: cells with six or more signal pins and less than one
# free site to a neighbour in the row
proc padding_faults {} {
  set faults {}
  set rows [dict create]
  set row_height 0
  foreach row [$::block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth]]
    set row_height [$box dy]
  }
  array set occupants {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [string match -nocase *decap* [$master getName]] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[$master isBlock]} {
      dict for {y segments} $rows {
        if {$y + $row_height > [$box yMin] && $y < [$box yMax]} {
          lappend occupants($y) [list [$box xMin] [$box xMax] $inst]
        }
      }
      continue
    }
    lappend occupants([$box yMin]) [list [$box xMin] [$box xMax] $inst]
  }
  foreach y [array names occupants] {
    if {![dict exists $rows $y]} continue
    set site [lindex [dict get $rows $y] 0 2]
    set cells [lsort -integer -index 0 $occupants($y)]
    set count [llength $cells]
    for {set index 0} {$index < $count} {incr index} {
      lassign [lindex $cells $index] x1 x2 inst
      if {[wide_cell $inst] == 0} continue
      if {$index > 0} {
        lassign [lindex $cells $index-1] other_x1 other_x2 other
        if {$x1 - $other_x2 < $site} {
          lappend faults [list $inst $other]
        }
      }
      if {$index < $count - 1} {
        lassign [lindex $cells $index+1] other_x1 other_x2 other
        if {$other_x1 - $x2 < $site} {
          lappend faults [list $inst $other]
        }
      }
    }
  }
  return $faults
}

proc wide_cell {inst} {
  set master [$inst getMaster]
  if {![info exists ::wide_master($master)]} {
    set count 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set routed 0
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
            set routed 1
          }
        }
      }
      incr count $routed
    }
    set ::wide_master($master) [expr {![$master isBlock] && $count >= 6}]
  }
  return $::wide_master($master)
}

proc add_keepout {name x1 y1 x2 y2} {
  if {$x1 >= $x2 || $y1 >= $y2} {
    return
  }
  foreach box $::held_boxes {
    lassign $box hx1 hy1 hx2 hy2
    if {$x1 < $hx2 && $hx1 < $x2 && $y1 < $hy2 && $hy1 < $y2} {
      return
    }
  }
  set keepout [odb::dbObstruction_create $::block [$::tech findLayer $name] $x1 $y1 $x2 $y2]
  odb::dbBoolProperty_create $keepout trunk_keepout 1
}

# Wider rule for trunks that came close to signal wires
# The router keeps the rule's spacing between wires, so a via landing or a corner can still come
# up to 0.1 um closer. Trunks that were routed with the rule and missed it by no more than that
# reroute with a further 0.1 um. A wider rule on every trunk drives them down to met1 and met2
# where the die is crowded, so the others reroute with the rule that they have.
set near_miss [expr {round(0.5 * $dbu)}]
set wide_rule [$block findNonDefaultRule clock_trunk_wide]
if {$wide_rule eq "NULL"} {
  create_ndr -name clock_trunk_wide -spacing {met3 0.74 met4 0.72}
  set wide_rule [$block findNonDefaultRule clock_trunk_wide]
}

# A design routed without trunk keepouts gets them along each trunk that reroutes, so that it
# meets no supply shape elsewhere
set keepout_nets [dict create]
set keepouts 0
foreach obstruction [$block getObstructions] {
  if {[odb::dbBoolProperty_find $obstruction trunk_keepout] ne "NULL"} {
    incr keepouts
  }
}
if {$keepouts} {
  foreach net $::trunk_nets {
    dict set keepout_nets [$net getName] 1
  }
}

# Faults counted as the compliance report counts them: trunk nets off their layers, pairs of nets
# too close on a layer, and cells without padding
proc fault_count {faults padding} {
  set seen [dict create]
  foreach fault $faults {
    lassign $fault kind trunk name box other
    if {$kind eq "layer"} {
      dict set seen [list layer [$trunk getName]] 1
    } else {
      dict set seen [list [lsort [list [$trunk getName] [$other getName]]] $name] 1
    }
  }
  foreach fault $padding {
    dict set seen [list padding [lindex $fault 0]] 1
  }
  dict size $seen
}

# A report that is missing counts as a failed route
proc route_violations {report} {
  if {![file exists $report]} {
    return 1
  }
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

# Standard cell of a net with a pin within reach of a box
proc pin_cell {net box} {
  lassign $box x1 y1 x2 y2
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
    set pin [$iterm getBBox]
    if {[$pin xMin] - $::pin_reach <= $x2 && [$pin xMax] + $::pin_reach >= $x1
        && [$pin yMin] - $::pin_reach <= $y2 && [$pin yMax] + $::pin_reach >= $y1} {
      return $inst
    }
  }
  return ""
}

proc on_macro {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

# Signal nets with met3 or met4 wire near a trunk's jog off its layers
# A trunk drops to met2 where the met3 and met4 tracks beside its path are taken, and a keepout on
# the jog alone only moves the jog. These nets reroute with the trunk, so that the tracks can be
# shared out again. Trunks and nets into the SRAMs, whose stubs are fixed, stay as they are.
set crowd_window [expr {round(3.0 * $dbu)}]

proc crowding_nets {box} {
  lassign $box x1 y1 x2 y2
  set wx1 [expr {$x1 - $::crowd_window}]
  set wy1 [expr {$y1 - $::crowd_window}]
  set wx2 [expr {$x2 + $::crowd_window}]
  set wy2 [expr {$y2 + $::crowd_window}]
  set trunks [dict create]
  foreach net $::trunk_nets {
    dict set trunks $net 1
  }
  set nets {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [dict exists $trunks $net]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set extent [$wire getBBox]
    if {[$extent xMax] < $wx1 || [$extent xMin] > $wx2 || [$extent yMax] < $wy1 || [$extent yMin] > $wy2} continue
    if {[on_macro $net]} continue
    foreach shape [net_shapes $net {met3 met4}] {
      lassign $shape name sx1 sy1 sx2 sy2
      if {$sx2 >= $wx1 && $sx1 <= $wx2 && $sy2 >= $wy1 && $sy1 <= $wy2} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}

proc violation_nets {report} {
  set names {}
  if {[file exists $report]} {
    set file [open $report]
    foreach {match name} [regexp -all -inline {net:(\S+)} [read $file]] {
      lappend names $name
    }
    close $file
  }
  return [lsort -unique $names]
}

# Places and nets of the routing violations of a round that was taken back
# The next round sets no keepout within 2 um of such a place and no neighbour rule on such a net.
proc hold_violations {report} {
  if {![file exists $report]} {
    return
  }
  set file [open $report]
  set text [read $file]
  close $file
  set margin [expr {2 * $::dbu}]
  foreach {match sources x1 y1 x2 y2} [regexp -all -inline {srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
    lappend ::held_boxes [list [expr {round($x1 * $::dbu) - $margin}] [expr {round($y1 * $::dbu) - $margin}] \
      [expr {round($x2 * $::dbu) + $margin}] [expr {round($y2 * $::dbu) + $margin}]]
    foreach source $sources {
      if {[string match net:* $source]} {
        dict set ::held_nets [string range $source 4 end] 1
      }
    }
  }
}
set held_boxes {}
set held_nets [dict create]

# Rule for the signal nets beside a trunk where it meets a pin
# Near its pins a trunk keeps only the minimum spacing (the router writes it as taper), so the
# signal net beside it reroutes with the trunks' spacing for itself, which the router keeps there.
# The same goes where the router left a trunk closer than a via landing to a signal wire away from
# its pins, as at the end of a wire. Nets into the SRAMs get none, because their stubs and vias
# need every track. The rule is taken off again at the end; its wires stay.
set neighbour_rule [$block findNonDefaultRule clock_neighbour]
if {$neighbour_rule eq "NULL"} {
  create_ndr -name clock_neighbour -spacing $trunk_spacing
  set neighbour_rule [$block findNonDefaultRule clock_neighbour]
}

# Rounds of repair
# Nets of routing violations that the design already has reroute with the trunks. Each round is a
# trial that stays only if it leaves no more routing violations and fewer faults or violations. A
# round that is taken back is tried again with another seed of the router.
set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
set fill_cells {}
if {[info exists ::env(FILL_CELLS)]} {
  set fill_cells $::env(FILL_CELLS)
}
set metal_fill [expr {[llength [$block getFills]] > 0}]
if {$metal_fill} {
  foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
  }
}
set faults [trunk_faults]
set padding [padding_faults]
set count [fault_count $faults $padding]
set initial_count $count
detailed_route -check_only -output_drc $drc_report
set violations [route_violations $drc_report]
set initial_violations $violations
set seed 0
set stuck_faults [dict create]
for {set round 1} {$round <= 8 && $count + $violations > 0} {incr round} {
  utl::info FLW 941 "ECO round $round: [llength $faults] trunk shapes at fault, [llength $padding] cells without padding,\
    $count faults, $violations routing violations."
  set violation_nets [violation_nets $drc_report]
  set kept_keepout_nets $keepout_nets
  begin_trial
  if {[llength $fill_cells]} {
    remove_fillers
  }
  global_route -start_incremental
  set touched [dict create]
  set shifted [dict create]

  # Neighbours of wide cells move off by legalization with the padding, all other cells locked
  if {[llength $padding]} {
    set movable [dict create]
    foreach fault $padding {
      lassign $fault wide_inst neighbour
      if {[wide_cell $neighbour] || [[$neighbour getMaster] isBlock] || [$neighbour getPlacementStatus] ne "PLACED"} {
        dict set movable $wide_inst 1
      } else {
        dict set movable $neighbour 1
      }
    }
    set locked {}
    foreach inst [$block getInsts] {
      if {[dict exists $movable $inst] || [$inst getPlacementStatus] ne "PLACED"} continue
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    dict for {inst unused} $movable {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set touched $net 1
        }
      }
    }
  }

  # Trunks reroute with keepouts beside the supply shapes that they came too close to, 5 um either
  # way along them, and beyond the pins where they left met3 and met4
  foreach fault $faults {
    lassign $fault kind trunk name box other other_box gap
    dict set touched $trunk 1
    lassign $box x1 y1 x2 y2
    if {$kind eq "layer"} {
      add_keepout $name $x1 $y1 $x2 $y2
      foreach net [crowding_nets $box] {
        dict set touched $net 1
      }
      # A jog beside a pin that keepouts did not cure in a round taken back moves its cell a row
      # up or down, so that the pin meets other met3 tracks
      set stuck_key [list [$trunk getName] $box]
      if {[dict exists $stuck_faults $stuck_key]} {
        set inst [pin_cell $trunk $box]
        if {$inst ne ""} {
          dict set shifted $inst [list 0 [expr {$seed % 2 ? -1 : 1}]]
        }
      }
    } elseif {[$other getSigType] in {POWER GROUND}} {
      lassign $other_box ox1 oy1 ox2 oy2
      set bloat $keepout_bloat($name)
      add_keepout $name [expr {max($ox1 - $bloat, $x1 - $supply_window)}] [expr {max($oy1 - $bloat, $y1 - $supply_window)}] \
        [expr {min($ox2 + $bloat, $x2 + $supply_window)}] [expr {min($oy2 + $bloat, $y2 + $supply_window)}]
    } elseif {![dict exists $routed_with_rule [$trunk getName]]} {
      continue
    } elseif {$gap >= $near_miss && [llength [spans_beyond_pins $trunk $x1 $y1 $x2 $y2]]} {
      $trunk setNonDefaultRule $wide_rule
    } elseif {[$other getNonDefaultRule] eq "NULL" && ![on_macro $other] && ![dict exists $held_nets [$other getName]]} {
      $other setNonDefaultRule $neighbour_rule
      dict set touched $other 1
    } elseif {[on_macro $other]} {
      set inst [pin_cell $trunk $box]
      if {$inst ne ""} {
        lassign $other_box ox1 oy1 ox2 oy2
        dict set shifted $inst [list [expr {$x1 + $x2 >= $ox1 + $ox2 ? 1 : -1}] 0]
      }
    }
  }

  # Trunk cells whose pin sits beside an SRAM net, which can take no rule, move three sites away
  # from it, and those of stuck jogs a row, all other cells locked
  if {[dict size $shifted]} {
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    dict for {inst direction} $shifted {
      lassign $direction across up
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + 3 * $across * $site_width}] [expr {$y + $up * $row_height}]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set touched $net 1
        }
      }
    }
    set locked {}
    foreach inst [$block getInsts] {
      if {[dict exists $shifted $inst] || [$inst getPlacementStatus] ne "PLACED"} continue
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    utl::info FLW 947 "ECO round $round: [dict size $shifted] trunk cells moved off SRAM nets or stuck jogs."
  }
  set new_trunks {}
  foreach fault $faults {
    set trunk [lindex $fault 1]
    if {![dict exists $keepout_nets [$trunk getName]]} {
      dict set keepout_nets [$trunk getName] 1
      lappend new_trunks $trunk
    }
  }
  if {[llength $new_trunks]} {
    utl::info FLW 940 "Trunk keepouts beside supply shapes: [add_trunk_keepouts $new_trunks]."
  }
  foreach name $violation_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched $net 1
    }
  }
  dict for {net unused} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 942 "ECO round $round: [dict size $touched] nets rerouted, router seed $seed."
  global_route -end_incremental
  file delete $drc_report
  set route_args [list -output_drc $drc_report -droute_end_iter 64 -verbose 1 -or_seed $seed]
  detailed_route {*}$route_args

  # Antennas of the rerouted nets, with the padding in force
  set antenna_rounds 0
  while {[check_antennas] && $antenna_rounds < 5} {
    repair_antennas
    detailed_route {*}$route_args
    incr antenna_rounds
  }
  if {[llength $fill_cells]} {
    filler_placement $fill_cells
  }

  set next_violations [route_violations $drc_report]
  set next_faults [trunk_faults]
  set next_padding [padding_faults]
  set next_count [fault_count $next_faults $next_padding]
  # A round also counts when it leaves fewer trunk shapes at fault, so that the keepouts of a trunk
  # that jogs off its layers in several places pile up over the rounds
  if {[check_antennas] == 0 && $next_violations <= $violations
      && ($next_violations < $violations || $next_count < $count
          || ($next_count == $count && [llength $next_faults] < [llength $faults]))} {
    end_trial -keep
    set faults $next_faults
    set padding $next_padding
    set count $next_count
    set violations $next_violations
  } else {
    hold_violations $drc_report
    foreach fault $faults {
      lassign $fault kind trunk name box
      if {$kind eq "layer"} {
        dict set stuck_faults [list [$trunk getName] $box] 1
      }
    }
    end_trial -undo
    set keepout_nets $kept_keepout_nets
    utl::info FLW 945 "ECO round $round taken back: $next_violations routing violations, $next_count faults."
    incr seed
  }
  detailed_route -check_only -output_drc $drc_report
}

# Keepouts and neighbour rules out, fill and supplies back
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq $neighbour_rule} {
    $net setNonDefaultRule NULL
  }
}
set removed [remove_trunk_keepouts]
utl::info FLW 943 "Trunk keepouts removed: $removed."
if {$metal_fill} {
  density_fill -rules $::env(FILL_CONFIG)
}
global_connect
check_placement
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
set faults [trunk_faults]
set padding [padding_faults]
set count [fault_count $faults $padding]
detailed_route -check_only -output_drc $drc_report
set violations [route_violations $drc_report]
if {$count + $violations > 0} {
  utl::warn FLW 946 "After the ECO: $count faults of rules 1 and 2 (of $initial_count) and $violations routing\
    violations (of $initial_violations) are left."
} else {
  utl::info FLW 944 "After the ECO: no faults of rules 1 and 2 (of $initial_count) and no routing violations\
    (of $initial_violations) are left."
}
orfs_write_db $::env(RESULTS_DIR)/$result_file
