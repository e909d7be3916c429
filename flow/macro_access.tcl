# Ways into the SRAM pins beside reserved met4 tracks

# The flow sources this inside a procedure, and the procedures below share these
global met3 met4 spacing pad_half need_landing met3_pitch met3_offset

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set met3 [$tech findLayer met3]
set met4 [$tech findLayer met4]
set landing_via [$tech findVia M3M4_PR]
set spacing [$met4 getSpacing]
set half_width [expr {[$met4 getWidth] / 2}]
set manufacturing_grid [$tech getManufacturingGrid]
set stub_length 3000
set met4_pitch [$met4 getPitch]
set met4_offset [$met4 getOffset]
foreach box [$landing_via getBoxes] {
  if {[$box getTechLayer] eq $met4} {
    set pad_half [expr {[$box getDX] / 2}]
  }
}
set window 6000

# Metal of 3 um or more needs 0.4 um. The macros' obstructions between the edge pins are fingers
# of their core's obstruction, so a finger counts as wide by its own width.
set wide 3000
set wide_spacing 400

proc box_distance {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set dx [expr {max(0, max($bx1 - $ax2, $ax1 - $bx2))}]
  set dy [expr {max(0, max($by1 - $ay2, $ay1 - $by2))}]
  expr {sqrt(double($dx) * $dx + double($dy) * $dy)}
}

# Pieces of a box outside the pin, which alone must keep their spacing
proc box_outside {box pin} {
  lassign $box x1 y1 x2 y2
  lassign $pin px1 py1 px2 py2
  set parts {}
  if {$x1 < $px1} { lappend parts [list $x1 $y1 [expr {min($x2, $px1)}] $y2] }
  if {$x2 > $px2} { lappend parts [list [expr {max($x1, $px2)}] $y1 $x2 $y2] }
  set ix1 [expr {max($x1, $px1)}]
  set ix2 [expr {min($x2, $px2)}]
  if {$ix1 < $ix2} {
    if {$y1 < $py1} { lappend parts [list $ix1 $y1 $ix2 [expr {min($y2, $py1)}]] }
    if {$y2 > $py2} { lappend parts [list $ix1 [expr {max($y1, $py2)}] $ix2 $y2] }
  }
  return $parts
}

# Others are pairs of a box and the spacing that it needs
proc boxes_clear {boxes pin others} {
  foreach box $boxes {
    foreach part [box_outside $box $pin] {
      foreach other $others {
        lassign $other other_box other_spacing
        if {[box_distance $part $other_box] < $other_spacing} {
          return 0
        }
      }
    }
  }
  return 1
}

# Room for a via onto the outer end of a stub, where the router joins it
proc landing {x bottom} {
  if {!$::need_landing} {
    return {}
  }
  list [list [expr {$x - $::pad_half}] [expr {$bottom - $::pad_half}] [expr {$x + $::pad_half}] [expr {$bottom + 4 * $::pad_half}]]
}

proc box_of {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# met4 shapes of a master: pins by name, obstructions as OBS
proc master_shapes {master} {
  set shapes {}
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $::met4} {
      lappend shapes [list OBS [box_of $box]]
    }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $::met4} {
          lappend shapes [list [$mterm getName] [box_of $box]]
        }
      }
    }
  }
  return $shapes
}

# Edge frame: die x, and y measured from a macro edge into the macro
proc master_to_edge {box inst edge} {
  lassign $box x1 y1 x2 y2
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  if {[$inst getOrient] in {MY R180}} {
    lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
  }
  if {[$inst getOrient] in {MX R180}} {
    lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
  }
  set x_origin [[$inst getBBox] xMin]
  if {$edge eq "S"} {
    return [list [expr {$x1 + $x_origin}] $y1 [expr {$x2 + $x_origin}] $y2]
  }
  list [expr {$x1 + $x_origin}] [expr {$height - $y2}] [expr {$x2 + $x_origin}] [expr {$height - $y1}]
}

proc die_to_edge {box edge edge_y} {
  lassign $box x1 y1 x2 y2
  if {$edge eq "S"} {
    return [list $x1 [expr {$y1 - $edge_y}] $x2 [expr {$y2 - $edge_y}]]
  }
  list $x1 [expr {$edge_y - $y2}] $x2 [expr {$edge_y - $y1}]
}

proc edge_to_die {box edge edge_y} {
  lassign $box x1 y1 x2 y2
  if {$edge eq "S"} {
    return [list $x1 [expr {$edge_y + $y1}] $x2 [expr {$edge_y + $y2}]]
  }
  list $x1 [expr {$edge_y - $y2}] $x2 [expr {$edge_y - $y1}]
}

proc edge_to_die_y {y edge edge_y} {
  expr {$edge eq "S" ? $edge_y + $y : $edge_y - $y}
}

# met4 blockages by 20 um column
# The trunk keepouts that global routing leaves add about 100,000 obstructions, so the lookups
# below go through an index of the met4 ones. Each lookup returns its blockages in the order of
# their database ids, the order in which the block lists them.
set ::column_width 20000
set ::met4_columns [dict create]

proc index_blockage {obstruction} {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $::met4} return
  set entry [list $obstruction [$obstruction getId] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  for {set column [expr {[$box xMin] / $::column_width}]} {$column <= [$box xMax] / $::column_width} {incr column} {
    dict lappend ::met4_columns $column $entry
  }
}

proc unindex_blockage {obstruction} {
  dict for {column entries} $::met4_columns {
    set kept [lsearch -all -inline -not -index 0 $entries $obstruction]
    if {[llength $kept] != [llength $entries]} {
      dict set ::met4_columns $column $kept
    }
  }
}

foreach obstruction [$block getObstructions] {
  index_blockage $obstruction
}

# Reserved-track blockages on met4 that end at, or just short of, a macro edge
proc reserved_at {edge edge_y x1 x2 reach} {
  set found [dict create]
  for {set column [expr {($x1 - $reach) / $::column_width}]} {$column <= ($x2 + $reach) / $::column_width} {incr column} {
    if {![dict exists $::met4_columns $column]} continue
    foreach entry [dict get $::met4_columns $column] {
      lassign $entry obstruction id bx1 by1 bx2 by2
      if {$bx2 < $x1 - $reach || $bx1 > $x2 + $reach} continue
      if {$edge eq "S" && $by2 <= $edge_y && $by2 > $edge_y - 1000} {
        dict set found $id $obstruction
      } elseif {$edge eq "N" && $by1 >= $edge_y && $by1 < $edge_y + 1000} {
        dict set found $id $obstruction
      }
    }
  }
  set ordered {}
  foreach id [lsort -integer [dict keys $found]] {
    lappend ordered [dict get $found $id]
  }
  return $ordered
}

# A blockage's end moved to a distance from the macro edge
proc shorten {obstruction edge edge_y cut} {
  lassign [box_of [$obstruction getBBox]] x1 y1 x2 y2
  if {$edge eq "S"} {
    set y2 [expr {min($y2, $edge_y - $cut)}]
  } else {
    set y1 [expr {max($y1, $edge_y + $cut)}]
  }
  unindex_blockage $obstruction
  odb::dbObstruction_destroy $obstruction
  if {$y2 > $y1} {
    index_blockage [odb::dbObstruction_create [ord::get_db_block] $::met4 $x1 $y1 $x2 $y2]
  }
}

# met4 pins on a north or south macro edge, with their nets
set edge_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set shapes [master_shapes $master]
  set flipped [expr {[$inst getOrient] in {MX R180}}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    set pin_name [[$iterm getMTerm] getName]
    foreach shape $shapes {
      lassign $shape name box
      if {$name ne $pin_name} continue
      if {[lindex $box 1] == 0} {
        set edge [expr {$flipped ? "N" : "S"}]
      } elseif {[lindex $box 3] == [$master getHeight]} {
        set edge [expr {$flipped ? "S" : "N"}]
      } else {
        continue
      }
      set edge_y [expr {$edge eq "S" ? [[$inst getBBox] yMin] : [[$inst getBBox] yMax]}]
      lappend edge_pins [list $inst $net $pin_name $edge $edge_y [master_to_edge $box $inst $edge] $shapes]
    }
  }
}

# Shortened blockages
# A pin within the met4 spacing of a reserved track already keeps any wire on that track a
# spacing away from itself. The track's blockage then ends exactly there, sqrt(spacing^2 - gap^2)
# short of the edge, instead of touching the pin. No wire fits into that gap without breaking
# spacing to the blockage, so the track stays free of block routing outside the footprint.
set shortened 0
foreach entry $edge_pins {
  lassign $entry inst net pin_name edge edge_y pin
  foreach obstruction [reserved_at $edge $edge_y [lindex $pin 0] [lindex $pin 2] 1000] {
    set framed [die_to_edge [box_of [$obstruction getBBox]] $edge $edge_y]
    set dx [expr {max(0, max([lindex $framed 0] - [lindex $pin 2], [lindex $pin 0] - [lindex $framed 2]))}]
    if {$dx >= $spacing} continue
    set cut [expr {sqrt(double($spacing) * $spacing - double($dx) * $dx)}]
    set cut [expr {int(ceil($cut / $manufacturing_grid - 1e-9)) * $manufacturing_grid}]
    if {-[lindex $framed 3] >= $cut} continue
    shorten $obstruction $edge $edge_y $cut
    incr shortened
  }
}

# Supply wires on met4
set supply_boxes {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $met4} {
        lappend supply_boxes [box_of $box]
      }
    }
  }
}

# Stubs
# The router enters a pin at its middle, which beside a reserved track runs into the blockage or
# the macro's obstructions. Such a pin gets a fixed met4 stub that the router keeps and carries
# on from: straight down where a wire fits within the pin, else down beside it and along the edge
# inside the footprint. Where wide obstructions of the macro stand close on both sides, the
# vertical may stop below the top of the jog, and the jog reach over only part of it, as long as
# the joint stays a wire's width across.
set counts [dict create clear 0 straight 0 jog 0 via 0]
set stubs {}
set stub_boxes {}
foreach entry $edge_pins {
  lassign $entry inst net pin_name edge edge_y pin shapes
  lassign $pin px1 py1 px2 py2
  set near {}
  foreach obstruction [reserved_at $edge $edge_y $px1 $px2 $window] {
    lappend near [die_to_edge [box_of [$obstruction getBBox]] $edge $edge_y]
  }
  set close 0
  foreach box $near {
    if {max([lindex $box 0] - $px2, $px1 - [lindex $box 2]) < $spacing} {
      set close 1
    }
  }
  if {!$close} {
    dict incr counts clear
    continue
  }

  set others [lmap box $near { list $box $spacing }]
  foreach shape $shapes {
    lassign $shape name box
    if {$name eq $pin_name} continue
    set framed [master_to_edge $box $inst $edge]
    if {[lindex $framed 2] < $px1 - $window || [lindex $framed 0] > $px2 + $window || [lindex $framed 1] > 3000} continue
    set wide_finger [expr {$name eq "OBS" && [lindex $box 2] - [lindex $box 0] >= $wide}]
    lappend others [list $framed [expr {$wide_finger ? $wide_spacing : $spacing}]]
  }
  foreach box [concat $supply_boxes $stub_boxes] {
    set framed [die_to_edge $box $edge $edge_y]
    if {[lindex $framed 2] < $px1 - $window || [lindex $framed 0] > $px2 + $window} continue
    if {[lindex $framed 1] > 3000 || [lindex $framed 3] < -$stub_length - 1000} continue
    set size [expr {min([lindex $box 2] - [lindex $box 0], [lindex $box 3] - [lindex $box 1])}]
    lappend others [list $framed [expr {$size >= $wide ? $wide_spacing : $spacing}]]
  }
  set centre [expr {($px1 + $px2) / 2}]
  set bottom [expr {-$stub_length}]

  # A stub whose outer end has room for a via is preferred; the router can also carry on in met4
  set found ""
  foreach need_landing {1 0} {
    if {$found ne ""} break
    # Straight down within the pin
    for {set step 0} {$step <= 200 && $found eq ""} {incr step 5} {
      foreach x [list [expr {$centre - $step}] [expr {$centre + $step}]] {
        if {$x - $half_width < $px1 || $x + $half_width > $px2} continue
        set wire [list [expr {$x - $half_width}] [expr {$bottom - $half_width}] [expr {$x + $half_width}] 450]
        if {[boxes_clear [concat [list $wire] [landing $x $bottom]] $pin $others]} {
          set found [list straight [list $wire] $x]
          break
        }
      }
    }

    # Down beside the pin and along the edge, on a met4 track where one serves, so that the router
    # can drop onto the stub where it crosses met3 tracks
    set candidates {}
    set first_track [expr {$met4_offset + int(ceil(double($centre - $window + 1000 - $met4_offset) / $met4_pitch)) * $met4_pitch}]
    for {set x $first_track} {$x <= $centre + $window - 1000} {incr x $met4_pitch} {
      lappend candidates [list [expr {abs($x - $centre)}] $x]
    }
    set candidates [lmap candidate [lsort -integer -index 0 $candidates] { lindex $candidate 1 }]
    for {set step 5} {$step <= $window - 1000} {incr step 5} {
      lappend candidates [expr {$centre - $step}] [expr {$centre + $step}]
    }
    foreach x $candidates {
      if {$found ne ""} break
      set left [expr {$x - $half_width}]
      set right [expr {$x + $half_width}]
      set top_limit ""
      for {set top $py2} {$top >= $half_width} {incr top -5} {
        if {[boxes_clear [concat [list [list $left [expr {$bottom - $half_width}] $right $top]] [landing $x $bottom]] $pin $others]} {
          set top_limit $top
          break
        }
      }
      if {$top_limit eq ""} continue
      for {set y $half_width} {$y <= $py2 - $half_width && $y <= $top_limit && $found eq ""} {incr y 5} {
        set top [expr {min($top_limit, $y + $half_width)}]
        set vertical [list $left [expr {$bottom - $half_width}] $right $top]
        foreach reach [list [expr {2 * $half_width}] 250 200 150] {
          set across [expr {$top - $y + $half_width}]
          if {$reach < 2 * $half_width && hypot($reach, $across) < 2 * $half_width} continue
          if {$x < $centre} {
            set jog [list [expr {$right - $reach}] [expr {$y - $half_width}] [expr {$centre + $half_width}] [expr {$y + $half_width}]]
          } else {
            set jog [list [expr {$centre - $half_width}] [expr {$y - $half_width}] [expr {$left + $reach}] [expr {$y + $half_width}]]
          }
          if {[boxes_clear [list $jog] $pin $others]} {
            set found [list jog [list $vertical $jog] $x $top $y $reach]
            break
          }
        }
      }
    }
  }

  # No way on met4 alone: the router drops onto the pin by a via3 from met3 inside the footprint,
  # where the run-time abstract leaves met3 free as the macro's GDS does. No stub is needed.
  if {$found eq ""} {
    dict incr counts via
    continue
  }

  dict incr counts [lindex $found 0]
  lappend stubs [list $net $edge $edge_y $centre $bottom {*}$found]
  foreach box [lindex $found 1] {
    lappend stub_boxes [edge_to_die $box $edge $edge_y]
  }
}

# met3 track positions from one y to another, in that order
set met3_pitch [$met3 getPitch]
set met3_offset [$met3 getOffset]
proc met3_tracks_between {from to} {
  set low [expr {min($from, $to)}]
  set high [expr {max($from, $to)}]
  set tracks {}
  for {set y [expr {$::met3_offset + int(ceil(double($low - $::met3_offset) / $::met3_pitch)) * $::met3_pitch}]} \
      {$y <= $high} {incr y $::met3_pitch} {
    lappend tracks $y
  }
  if {$from > $to} {
    set tracks [lreverse $tracks]
  }
  return $tracks
}

# Stubs go in as fixed wire, which the router keeps. The router joins a fixed wire at its points
# only, so the part outside the macro gets a point on every met3 track that it crosses, where a
# via can land, and the router has no reason to go for the corner inside the edge.
foreach stub $stubs {
  lassign $stub net edge edge_y centre bottom kind boxes x top y reach
  if {$kind ne "via" && [odb::dbBoolProperty_find $net sram_stub] eq "NULL"} {
    odb::dbBoolProperty_create $net sram_stub 1
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    set wire [odb::dbWire_create $net]
  }
  set encoder [odb::new_dbWireEncoder]
  $encoder append $wire
  set outside [list [edge_to_die_y $bottom $edge $edge_y]]
  foreach point_y [met3_tracks_between [edge_to_die_y [expr {$bottom + 1}] $edge $edge_y] [edge_to_die_y -1 $edge $edge_y]] {
    lappend outside $point_y
  }
  switch $kind {
    straight {
      $encoder newPath $met4 FIXED
      foreach point_y $outside {
        $encoder addPoint $x $point_y
      }
      $encoder addPoint $x [edge_to_die_y 300 $edge $edge_y]
    }
    jog {
      # The jog starts on the vertical's end, whose extension stops at the vertical's top, and
      # reaches back over part of the vertical by its own extension
      $encoder newPath $met4 FIXED
      foreach point_y $outside {
        $encoder addPoint $x $point_y
      }
      set junction [$encoder addPoint $x [edge_to_die_y $y $edge $edge_y] [expr {$top - $y}] 0]
      $encoder newPathExt $junction [expr {$reach - $half_width}] FIXED
      $encoder addPoint $centre [edge_to_die_y $y $edge $edge_y]
    }
  }
  $encoder end
  odb::delete_dbWireEncoder $encoder
}

utl::info FLW 921 "Reserved met4 blockages shortened at $shortened macro pins."
utl::info FLW 922 "SRAM met4 pins beside reserved tracks: [dict get $counts straight] with a straight stub,\
  [dict get $counts jog] with a stub along the edge, [dict get $counts via] left to a via3 inside the\
  footprint ([dict get $counts clear] others clear)."
