# Manufacturability rules on a routed design (clock trunks, wide-cell padding, reserved met4 tracks)

set clock_ports {core_clk ring_clk}
if {[info exists ::env(CLOCK_PORTS)]} {
  set clock_ports $::env(CLOCK_PORTS)
}
set pin_access_um 2.0
if {[info exists ::env(PIN_ACCESS_UM)]} {
  set pin_access_um $::env(PIN_ACCESS_UM)
}
set shown 10
if {[info exists ::env(RULES_SHOWN)]} {
  set shown $::env(RULES_SHOWN)
}
set trunk_layers {met3 met4}
set reserved_layer met4
set track_origin_um 0.46
set track_pitch_um 4.6

# Compliance report: every violation in full, beside the log's first few
set report_file ""
set report_lines {}
if {[info exists ::env(RULES_REPORT)]} {
  set report_file $::env(RULES_REPORT)
  file delete $report_file
}

proc write_report {result} {
  if {$::report_file eq ""} return
  set design [expr {[info exists ::env(ROUTED_DESIGN)] ? $::env(ROUTED_DESIGN) : "the loaded design"}]
  set channel [open $::report_file w]
  puts $channel "Compliance with the manufacturability rules: $design"
  puts $channel "Written by scripts/check_rules.tcl\n"
  puts $channel "Result: $result\n"
  puts $channel [join $::report_lines "\n"]
  close $channel
  puts "check_rules: report in $::report_file"
}

proc give_up {message} {
  puts "check_rules: $message"
  lappend ::report_lines "Not evaluated: $message"
  write_report "FAIL, a rule could not be evaluated"
  puts "RULES FAIL"
  exit 1
}

# Design
if {[info exists ::env(ROUTED_DESIGN)]} {
  set design $::env(ROUTED_DESIGN)
  if {![file readable $design]} {
    give_up "cannot read $design"
  }
  if {[regexp {\.def(\.gz)?$} $design]} {
    set lefs {}
    foreach name {TECH_LEF SC_LEF} {
      if {![info exists ::env($name)]} {
        give_up "reading a DEF needs $name"
      }
      lappend lefs $::env($name)
    }
    if {[info exists ::env(ADDITIONAL_LEFS)]} {
      lappend lefs {*}$::env(ADDITIONAL_LEFS)
    }
    foreach lef $lefs {
      if {[catch {read_lef $lef} message]} {
        give_up "cannot read $lef: $message"
      }
    }
    if {[catch {read_def $design} message]} {
      give_up "cannot read $design: $message"
    }
  } elseif {[catch {read_db $design} message]} {
    give_up "cannot read $design: $message"
  }
} elseif {[catch {ord::get_db_block} block] || $block eq "NULL"} {
  give_up "no design: set ROUTED_DESIGN to a routed .odb or .def"
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  format %.3f [expr {$value / double($::dbu)}]
}

proc box_text {x1 y1 x2 y2} {
  return "([microns $x1] [microns $y1]) ([microns $x2] [microns $y2])"
}

# Routed shapes of a net as {layer x1 y1 x2 y2}, one entry for each layer of a via, and only those
# on the listed layers if a list is given
proc via_boxes {via} {
  if {![info exists ::via_cache($via)]} {
    set ::via_cache($via) [lmap box [$via getBoxes] {
      list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
  }
  return $::via_cache($via)
}

proc placed_via {via x y layers} {
  set shapes {}
  foreach box [via_boxes $via] {
    lassign $box layer x1 y1 x2 y2
    if {[llength $layers] && $layer ni $layers} continue
    lappend shapes [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
  }
  return $shapes
}

set wire_paths [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set wire_path_shape [odb::dbWirePathShape]

proc net_shapes {net {layers {}}} {
  set shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths $::wire_paths
    set path $::wire_path
    set path_shape $::wire_path_shape
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lappend shapes {*}[placed_via $via {*}[$shape getViaXY] $layers]
        } else {
          set layer [[$shape getTechLayer] getName]
          if {[llength $layers] && $layer ni $layers} continue
          lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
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
        lappend shapes {*}[placed_via $via {*}[$sbox getViaXY] $layers]
      } else {
        set layer [[$sbox getTechLayer] getName]
        if {[llength $layers] && $layer ni $layers} continue
        lappend shapes [list $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  return $shapes
}

proc is_supply {net} {
  expr {[$net getSigType] in {POWER GROUND}}
}

# Cell roles
proc master_role {master} {
  if {[info exists ::roles($master)]} {
    return $::roles($master)
  }
  set inputs 0
  set outputs 0
  set clock_input 0
  set gated_output 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    switch [$mterm getIoType] {
      INPUT {
        incr inputs
        if {[$mterm getSigType] eq "CLOCK"} {
          set clock_input 1
        }
      }
      OUTPUT {
        incr outputs
        if {[$mterm getName] eq "GCLK"} {
          set gated_output 1
        }
      }
    }
  }
  if {[$master isBlock]} {
    set role macro
  } elseif {$gated_output} {
    set role gate
  } elseif {$clock_input} {
    set role register
  } elseif {$inputs == 1 && $outputs == 1} {
    set role buffer
  } elseif {$outputs == 0} {
    set role diode
  } else {
    set role logic
  }
  set ::roles($master) $role
  return $role
}

# Clock network from the ports through gates, buffers and inverters
set clock_nets {}
set trunk_nets {}
set leaf_count 0
set other_loads {}
set pending {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    give_up "clock port $port is missing or unconnected"
  }
  lappend pending [$bterm getNet]
}
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[info exists seen([$net getName])]} continue
  set seen([$net getName]) 1
  lappend clock_nets $net
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    switch [master_role [$inst getMaster]] {
      macro -
      register {
        set leaf 1
      }
      gate {
        if {$pin eq "CLK"} {
          lappend pending [[$inst findITerm GCLK] getNet]
        } else {
          lappend other_loads "[$inst getName]/$pin"
        }
      }
      buffer {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
      logic {
        lappend other_loads "[$inst getName]/$pin"
      }
    }
  }
  if {$leaf} {
    incr leaf_count
  } else {
    lappend trunk_nets $net
  }
}
set trunk_count [llength $trunk_nets]

# Pin boxes of each trunk net, grown by the pin access distance
set reach [expr {round($pin_access_um * $dbu)}]
foreach net $trunk_nets {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  set access([$net getName]) $boxes
}

# Whether the pin zones of the net cover a shape, measured along its length
proc near_pin {net_name x1 y1 x2 y2} {
  set along_x [expr {$x2 - $x1 >= $y2 - $y1}]
  set spans {}
  foreach box $::access($net_name) {
    lassign $box bx1 by1 bx2 by2
    if {$along_x && $by1 <= $y1 && $by2 >= $y2 && $bx1 < $x2 && $bx2 > $x1} {
      lappend spans [list [expr {max($bx1, $x1)}] [expr {min($bx2, $x2)}]]
    } elseif {!$along_x && $bx1 <= $x1 && $bx2 >= $x2 && $by1 < $y2 && $by2 > $y1} {
      lappend spans [list [expr {max($by1, $y1)}] [expr {min($by2, $y2)}]]
    }
  }
  set reached [expr {$along_x ? $x1 : $y1}]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span start end
    if {$start > $reached} break
    set reached [expr {max($reached, $end)}]
  }
  expr {$reached >= ($along_x ? $x2 : $y2)}
}

# Rule 1, layers of the trunk nets and buckets of their met3 and met4 shapes
# Layers below the lowest trunk layer serve pin access only, and layers above the highest are never
# used.
set bucket [expr {5 * $dbu}]
set spacing_limit [dict create]
foreach layer_name $trunk_layers {
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    give_up "no layer $layer_name in the technology"
  }
  dict set spacing_limit $layer_name [expr {2 * [$layer getSpacing]}]
}
set lowest [[$tech findLayer [lindex $trunk_layers 0]] getNumber]
set highest [[$tech findLayer [lindex $trunk_layers end]] getNumber]
set layer_use [dict create]
set access_layers {}
foreach layer [$tech getLayers] {
  set number [$layer getNumber]
  if {$number < $lowest} {
    dict set layer_use [$layer getName] access
    if {[$layer getType] in {ROUTING CUT}} {
      lappend access_layers [$layer getName]
    }
  } elseif {$number <= $highest} {
    dict set layer_use [$layer getName] trunk
  } else {
    dict set layer_use [$layer getName] never
  }
}
set layer_faults [dict create]
set unrouted {}
foreach net $trunk_nets {
  set name [$net getName]
  set shapes [net_shapes $net]
  if {[llength $shapes] == 0} {
    lappend unrouted $name
    continue
  }
  foreach shape $shapes {
    lassign $shape layer x1 y1 x2 y2
    set use [dict get $layer_use $layer]
    if {$use eq "trunk"} {
      if {$layer in $trunk_layers} {
        set limit [dict get $spacing_limit $layer]
        for {set bx [expr {($x1 - $limit) / $bucket}]} {$bx <= ($x2 + $limit) / $bucket} {incr bx} {
          for {set by [expr {($y1 - $limit) / $bucket}]} {$by <= ($y2 + $limit) / $bucket} {incr by} {
            lappend trunk_bucket($layer,$bx,$by) [list $name $x1 $y1 $x2 $y2]
          }
        }
      }
      continue
    }
    if {$use eq "access" && [near_pin $name $x1 $y1 $x2 $y2]} {
      continue
    }
    if {![dict exists $layer_faults $name]} {
      dict set layer_faults $name [list 0 "$layer at [box_text $x1 $y1 $x2 $y2]"]
    }
    dict set layer_faults $name [lreplace [dict get $layer_faults $name] 0 0 \
      [expr {[lindex [dict get $layer_faults $name] 0] + 1}]]
  }
}

# Reserved tracks and macro footprints
set reserved [$tech findLayer $reserved_layer]
if {$reserved eq "NULL"} {
  give_up "no layer $reserved_layer in the technology"
}
set track_half [expr {[$reserved getWidth] / 2}]
set track_origin [expr {round($track_origin_um * $dbu)}]
set track_pitch [expr {round($track_pitch_um * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Length of a met4 shape that lies on a reserved track outside every macro, with that track
proc on_reserved_track {x1 y1 x2 y2} {
  set first [expr {int(ceil(double($x1 - $::track_half - $::track_origin) / $::track_pitch))}]
  for {set m $first} {1} {incr m} {
    set center [expr {$::track_origin + $m * $::track_pitch}]
    if {$center - $::track_half >= $x2} break
    if {$center + $::track_half <= $x1} continue
    set left [expr {max($x1, $center - $::track_half)}]
    set right [expr {min($x2, $center + $::track_half)}]
    set spans [list [list $y1 $y2]]
    foreach box $::macro_boxes {
      lassign $box mx1 my1 mx2 my2
      if {$mx1 > $left || $mx2 < $right} continue
      set remaining {}
      foreach span $spans {
        lassign $span bottom top
        if {$my1 > $bottom} {
          lappend remaining [list $bottom [expr {min($top, $my1)}]]
        }
        if {$my2 < $top} {
          lappend remaining [list [expr {max($bottom, $my2)}] $top]
        }
      }
      set spans {}
      foreach span $remaining {
        if {[lindex $span 1] > [lindex $span 0]} {
          lappend spans $span
        }
      }
    }
    set length 0
    foreach span $spans {
      incr length [expr {[lindex $span 1] - [lindex $span 0]}]
    }
    if {$length > 0} {
      return [list $center $length]
    }
  }
  return {}
}

# Spacing to the trunks and shapes on reserved tracks, in one pass over every net
set spacing_faults [dict create]
set track_faults [dict create]
set routed_nets 0
set trunk_names [dict create]
foreach net $trunk_nets {
  dict set trunk_names [$net getName] 1
}
foreach net [$block getNets] {
  set name [$net getName]
  set trunk [dict exists $trunk_names $name]
  if {[$net getWire] ne "NULL" || [llength [$net getSWires]]} {
    incr routed_nets
  }
  set shapes [net_shapes $net [lsort -unique [concat $trunk_layers $reserved_layer]]]
  foreach shape $shapes {
    lassign $shape layer x1 y1 x2 y2
    if {$layer eq $reserved_layer} {
      set hit [on_reserved_track $x1 $y1 $x2 $y2]
      if {[llength $hit]} {
        lassign $hit center length
        set key [list $name $center]
        if {![dict exists $track_faults $key]} {
          dict set track_faults $key [list [expr {[is_supply $net] ? "supply" : "signal"}] 0 0 \
            [box_text $x1 $y1 $x2 $y2]]
        }
        lassign [dict get $track_faults $key] kind count total first
        dict set track_faults $key [list $kind [incr count] [incr total $length] $first]
      }
    }
    if {$layer ni $trunk_layers} continue
    set limit [dict get $spacing_limit $layer]
    set tested {}
    for {set bx [expr {$x1 / $bucket}]} {$bx <= $x2 / $bucket} {incr bx} {
      for {set by [expr {$y1 / $bucket}]} {$by <= $y2 / $bucket} {incr by} {
        if {![info exists trunk_bucket($layer,$bx,$by)]} continue
        foreach other $trunk_bucket($layer,$bx,$by) {
          if {[dict exists $tested $other]} continue
          dict set tested $other 1
          lassign $other trunk_name tx1 ty1 tx2 ty2
          if {$trunk_name eq $name} continue
          set dx [expr {max(0, max($tx1 - $x2, $x1 - $tx2))}]
          set dy [expr {max(0, max($ty1 - $y2, $y1 - $ty2))}]
          set gap [expr {hypot($dx, $dy)}]
          set pair [lsort [list $trunk_name $name]]
          if {$gap < $limit && (![dict exists $spacing_faults $pair $layer]
                                || $gap < [lindex [dict get $spacing_faults $pair $layer] 0])} {
            dict set spacing_faults $pair $layer [list $gap [box_text $tx1 $ty1 $tx2 $ty2]]
          }
        }
      }
    }
  }
}

# Pins on reserved tracks
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] ne $reserved} continue
      set hit [on_reserved_track [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[llength $hit]} {
        dict set track_faults [list [$bterm getName] [lindex $hit 0]] \
          [list pin 1 [lindex $hit 1] [box_text [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
  }
}

# Metal fill on reserved tracks, which must also stay one spacing off a track so that a wire of
# the chip fits on it
set fill_spacing [$reserved getSpacing]
set fill_shapes 0
foreach fill [$block getFills] {
  if {[$fill getTechLayer] ne $reserved} continue
  incr fill_shapes
  set rect [$fill getRect]
  set hit [on_reserved_track [expr {[$rect xMin] - $fill_spacing}] [$rect yMin] \
    [expr {[$rect xMax] + $fill_spacing}] [$rect yMax]]
  if {[llength $hit]} {
    lassign $hit center length
    set key [list "metal fill" $center]
    if {![dict exists $track_faults $key]} {
      dict set track_faults $key [list fill 0 0 [box_text [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]
    }
    lassign [dict get $track_faults $key] kind count total first
    dict set track_faults $key [list $kind [incr count] [incr total $length] $first]
  }
}

# Rule 2, one free site beside every cell with six or more signal pins
proc signal_pins {master} {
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
  return $count
}

# Fill and decap count as free sites, taps and every other cell as taken
proc is_free_filler {master} {
  expr {[$master isFiller] || [string match -nocase *decap* [$master getName]]}
}

# Row segments by origin, and the cells and macros over each row line
set row_height 0
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_segments([$box yMin]) [list [$box xMin] [$box xMax] [[$row getSite] getWidth]]
  set row_height [expr {max($row_height, [$box dy])}]
}
if {$row_height == 0} {
  give_up "no rows: rule 2 cannot be evaluated"
}
set wide_masters [dict create]
set wide_count 0
set padding_faults {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_free_filler $master]} continue
  set name [$master getName]
  if {![dict exists $wide_masters $name]} {
    dict set wide_masters $name [expr {![$master isBlock] && [signal_pins $master] >= 6}]
  }
  set wide [dict get $wide_masters $name]
  if {$wide} {
    incr wide_count
  }
  if {![$inst isPlaced]} {
    if {$wide} {
      lappend padding_faults "[$inst getName] ($name) is not placed"
    }
    continue
  }
  set box [$inst getBBox]
  set entry [list [$box xMin] [$box xMax] $wide [$inst getName] $name]
  set placed_in_row 0
  if {[$master isBlock]} {
    foreach y [array names row_segments] {
      if {$y + $row_height > [$box yMin] && $y < [$box yMax]} {
        lappend occupants($y) $entry
      }
    }
  } elseif {[info exists row_segments([$box yMin])]} {
    lappend occupants([$box yMin]) $entry
    set placed_in_row 1
  }
  if {$wide && !$placed_in_row} {
    lappend padding_faults "[$inst getName] ($name) at ([microns [$box xMin]] [microns [$box yMin]]) lies in no row"
  }
}

foreach y [lsort -integer [array names occupants]] {
  set cells [lsort -integer -index 0 $occupants($y)]
  set count [llength $cells]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $cells $index] x1 x2 wide inst_name master_name
    if {!$wide} continue
    set segment {}
    foreach candidate $row_segments($y) {
      if {[lindex $candidate 0] <= $x1 && [lindex $candidate 1] >= $x2} {
        set segment $candidate
      }
    }
    if {$segment eq ""} {
      lappend padding_faults "$inst_name ($master_name) at ([microns $x1] [microns $y]) lies in no row"
      continue
    }
    # The end of a row counts as free, since beyond it lie only the core edge and macro halos, and
    # the macro entries in the list cover those
    set site [lindex $segment 2]
    set left_free $site
    set right_free $site
    set left_name ""
    set right_name ""
    if {$index > 0} {
      lassign [lindex $cells $index-1] other_x1 other_x2 other_wide left_name
      set left_free [expr {$x1 - $other_x2}]
    }
    if {$index < $count - 1} {
      lassign [lindex $cells $index+1] other_x1 other_x2 other_wide right_name
      set right_free [expr {$other_x1 - $x2}]
    }
    if {$left_free < $site || $right_free < $site} {
      set neighbours {}
      if {$left_free < $site} {
        lappend neighbours "[expr {max(0, $left_free) / $site}] free sites to $left_name"
      }
      if {$right_free < $site} {
        lappend neighbours "[expr {max(0, $right_free) / $site}] free sites to $right_name"
      }
      lappend padding_faults "$inst_name ($master_name) at ([microns $x1] [microns $y]): [join $neighbours {, }]"
    }
  }
}

# Report
set failed 0
proc say {line} {
  puts $line
  lappend ::report_lines $line
}

proc section {method faults} {
  lappend ::report_lines "  found by: $method"
  say "  violations: [llength $faults]"
  foreach fault $faults {
    lappend ::report_lines "    $fault"
  }
  lappend ::report_lines ""
  foreach fault [lrange $faults 0 [expr {$::shown - 1}]] {
    puts "    $fault"
  }
  if {[llength $faults] > $::shown} {
    puts "    ... and [expr {[llength $faults] - $::shown}] more"
  }
  if {[llength $faults]} {
    incr ::failed
  }
}

say "Rule 1: clock trunks on met3 and met4 at twice the minimum spacing"
say "  [llength $clock_nets] clock nets from [join $clock_ports {, }]: $trunk_count trunk nets, $leaf_count leaf nets"
say "  pin access: [lindex $access_layers 0] to [lindex $access_layers end] within [format %.2f $pin_access_um] um of a pin of the net"
say [format "  spacing limits: met3 %.3f um, met4 %.3f um" \
  [microns [dict get $spacing_limit met3]] [microns [dict get $spacing_limit met4]]]
if {[llength $other_loads]} {
  say "  note: [llength $other_loads] clock loads that are no gate, buffer or register, such as [lindex $other_loads 0]"
}
set rule1_faults {}
if {$trunk_count == 0} {
  lappend rule1_faults "no trunk nets found: the clock tree is missing"
}
foreach name $unrouted {
  lappend rule1_faults "$name has no routing"
}
dict for {name fault} $layer_faults {
  lassign $fault count first
  lappend rule1_faults "$name: $count shapes off [join $trunk_layers { and }] beyond pin access, first on $first"
}
set pair_count 0
dict for {pair layers} $spacing_faults {
  dict for {layer fault} $layers {
    lassign $fault gap place
    lappend rule1_faults "[join $pair { and }] on $layer: [microns $gap] um apart at $place"
    incr pair_count
  }
}
say "  trunk nets off their layers: [dict size $layer_faults], net pairs too close: $pair_count"
section "tracing the clock nets from the ports through gates and buffers, then taking the layer\
  and pin distance of every routed shape of each trunk net, and the gap from each of its met3 and met4\
  shapes to the wires, vias and supply straps of every other net" $rule1_faults

say "Rule 2: one free site on each side of cells with six or more signal pins"
say "  $wide_count such cells of [dict size [dict filter $wide_masters value 1]] masters"
if {$wide_count == 0} {
  give_up "no cell with six or more signal pins: rule 2 cannot be evaluated"
}
section "counting the signal pins of every master from its LEF pins, then taking the left and right\
  neighbours of each such cell in its row (fill and decap free, every other cell and macro taken)" $padding_faults

say "Rule 3: no block met4 on the reserved tracks x = $track_origin_um + $track_pitch_um m um outside the macros"
say "  track width [microns [expr {2 * $track_half}]] um, [llength $macro_boxes] macro footprints, $routed_nets nets with routing,\
  $fill_shapes met4 fill shapes"
set rule3_faults {}
dict for {key fault} $track_faults {
  lassign $key name center
  lassign $fault kind count total first
  lappend rule3_faults "$kind $name on the track at x = [microns $center]: $count shapes,\
    [microns $total] um outside the macros, first at $first"
}
if {$routed_nets == 0} {
  set rule3_faults [linsert $rule3_faults 0 "no routing found: the design is not routed"]
}
section "intersecting every met4 wire, via and supply strap of every net, and every met4 fill shape\
  widened by one spacing, with the reserved tracks, less the macro footprints" $rule3_faults

if {$failed} {
  write_report "FAIL, $failed of the 3 rules violated"
  puts "RULES FAIL"
  exit 1
}
write_report PASS
puts "RULES PASS"
exit 0
