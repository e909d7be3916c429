# Floorplan of the rough-mode-decision block
# The floorplan step sources this file twice: before the rows exist, to set the outline, and
# after initialize_floorplan, to place the macros.

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set grid [expr {[$tech getManufacturingGrid] / double($dbu)}]
set site_width 0.46
set row_height 2.72

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}

# Macros by master
set bank_master sky130_sram_1kbyte_1rw1r_32x256_8
set line_master sky130_sram_1kbyte_1rw1r_8x1024_8
set result_master sky130_sram_2kbyte_1rw1r_32x512_8
set banks {}
set line_buffer {}
set result_buffer {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  switch [[$inst getMaster] getName] \
    $bank_master { lappend banks $inst } \
    $line_master { lappend line_buffer $inst } \
    $result_master { lappend result_buffer $inst }
}
if {[llength $banks] ni {4 8} || [llength $line_buffer] != 1 || [llength $result_buffer] != 1} {
  utl::error FLW 901 "Expected 4 or 8 banks, 1 line buffer and 1 result buffer, found [llength $banks], [llength $line_buffer] and [llength $result_buffer]."
}
set rows [expr {[llength $banks] / 2}]
set bank_width [microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [microns [[[lindex $banks 0] getMaster] getHeight]]

# Channel sizing
# A channel carries every net that has a pin on a macro edge facing it. We count on half the
# tracks of the horizontal layers (met1 0.34 um, met3 0.68 um), and on a third of those of the
# vertical ones (met2 0.46 um, met4 0.92 um less every fifth track), which also take the pin
# access of the cells and the jogs at the mouths of the horizontal channels. The read channels
# get a third of the horizontal tracks too, since they also hold the capture flops of both
# rows. Trial global routes with half the tracks overflowed in these channels only.
set horizontal_pitch [expr {1.0 / (0.5 / 0.34 + 0.5 / 0.68)}]
set read_pitch [expr {1.0 / (0.5 / 0.34 * 2 / 3 + 0.5 / 0.68 * 2 / 3)}]
set vertical_pitch [expr {1.0 / (0.5 / 0.46 * 2 / 3 + 0.5 * 0.8 / 0.92 * 2 / 3)}]
set macro_halo 2.0
set min_channel [expr {14.0 + 2 * $macro_halo}]

# Routed nets on each edge of a macro as drawn (R0); a net with the macro pin alone is not routed
proc edge_nets {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set count [dict create N 0 S 0 E 0 W 0]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    set box [[lindex [[$iterm getMTerm] getMPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set margin [expr {2 * $dbu}]
    if {$y < $margin} {
      dict incr count S
    } elseif {$y > $height - $margin} {
      dict incr count N
    } elseif {$x < $margin} {
      dict incr count W
    } else {
      dict incr count E
    }
  }
  return $count
}

# Bank stack, two columns from the west and two rows (720p30 part) or four (2-lane part) from the
# south. Rows alternate R0 and MX, so the read ports (north edge as drawn) of rows 0 and 1, and of
# rows 2 and 3, face each other.
set bank_orient [lrange {R0 MX R0 MX} 0 [expr {$rows - 1}]]
set bank_edges [dict create]
foreach inst $banks {
  dict set bank_edges [$inst getName] [edge_nets $inst]
}
proc bank_at {column row} {
  upvar banks banks rows rows
  lindex $banks [expr {$rows * $column + $row}]
}
proc stack_nets {facing facing_rows} {
  upvar banks banks bank_edges bank_edges bank_orient bank_orient rows rows
  set total 0
  foreach row $facing_rows {
    set edge [expr {[lindex $bank_orient $row] eq "R0" ? $facing : [string map {N S S N} $facing]}]
    foreach column {0 1} {
      set inst [bank_at $column $row]
      incr total [dict get $bank_edges [$inst getName] $edge]
    }
  }
  return $total
}

# Horizontal channels of the stack, from the south: below row 0, then between the rows, then above
# the top row. The read channels lie between rows 0 and 1 and between rows 2 and 3.
set stack_channels {}
for {set channel 0} {$channel <= $rows} {incr channel} {
  set below [expr {$channel > 0 ? $channel - 1 : {}}]
  set above [expr {$channel < $rows ? $channel : {}}]
  set pitch [expr {$channel % 2 ? $read_pitch : $horizontal_pitch}]
  set nets [expr {[stack_nets N $below] + [stack_nets S $above]}]
  lappend stack_channels [expr {max($min_channel, $nets * $pitch)}]
}
set stack_height [expr {$rows * $bank_height + [tcl::mathop::+ {*}$stack_channels]}]

# Line buffer under the 720p30 part's stack
# Beside the two bank rows it would leave the result buffer no room at the east edge, so it stands
# south of column 1, read port (north edge) up. The channel above it carries its read port's nets
# as well as the write nets of row 0, and its capture flops.
set line_inst [lindex $line_buffer 0]
set line_edges [edge_nets $line_inst]
if {$rows == 2} {
  set line_height [microns [[$line_inst getMaster] getHeight]]
  set line_channel [expr {max($min_channel, [dict get $line_edges S] * $horizontal_pitch)}]
  set under_nets [expr {[stack_nets S 0] + [dict get $line_edges N]}]
  lset stack_channels 0 [expr {max($min_channel, $under_nets * $horizontal_pitch + 25.0 + 2 * $macro_halo)}]
  set stack_height [expr {$line_channel + $line_height + $rows * $bank_height + [tcl::mathop::+ {*}$stack_channels]}]
}

if {[llength [$block getRows]] == 0} {

  # Test enable of the synthesized clock gates
  # Synthesis ties the test enable of the gates that it adds low. Scan shift needs every gate
  # open, so the enable joins scan_mode, as at the root gates.
  set scan_mode [[$block findBTerm scan_mode] getNet]
  set joined 0
  foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} continue
    set enable [$inst findITerm SCE]
    set net [$enable getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sky130_fd_sc_hd__conb_* [[[$driver getInst] getMaster] getName]]} continue
    $enable disconnect
    $enable connect $scan_mode
    incr joined
  }
  utl::info FLW 902 "Test enable of $joined clock gates joined to scan_mode."

  # Outline of the 2-lane part, fixed at RTL freeze
  # Sized from the routed layout at the freeze: 657,362 um2 of cells, 61,185 um2 of taps (1.696%
  # of the row area) and 2,013,512 um2 of macros. Rows cover the core but for the macros and
  # 50,579 um2 of halos and row ends beside them, so at 45% utilization
  #   0.45 core = 657,362 + 2,013,512 + 0.01696 (core - 2,013,512 - 50,579)
  # and the core takes 6.087 mm2, or 3021.6 x 2014.4 um at 1.5:1. Both sides are rounded up, to
  # ten sites and to whole rows.
  set core_width 3022.20
  set core_height 2015.52

  # Outline of the 720p30 part, fixed at its RTL freeze
  # Sized from the routed layout of the freeze RTL (run 018, on the working core of 2419.6 x
  # 1612.96 um): 345,740 um2 of cells, 44,341 um2 of taps (1.691% of the row area) and
  # 1,250,662 um2 of macros, with 30,632 um2 of halos and row ends beside the macros, so that
  #   0.45 core = 345,740 + 1,250,662 + 0.01691 (core - 1,250,662 - 30,632)
  # and the core takes 3.636 mm2, or 2335.4 x 1556.9 um at 1.5:1, rounded up as above.
  if {[llength $banks] == 4} {
    set core_width 2336.80
    set core_height 1558.56
  }
  if {$core_height < $stack_height} {
    utl::error FLW 903 [format "The bank stack of %.1f um does not fit the core height of %.1f um." $stack_height $core_height]
  }

  # Die margin for the pins and the ends of the grid
  set margin_x [expr {20 * $site_width}]
  set margin_y [expr {3 * $row_height}]
  set die_width [expr {$core_width + 2 * $margin_x}]
  set die_height [expr {$core_height + 2 * $margin_y}]
  set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
  utl::info FLW 905 [format "Core %.2f x %.2f um, die %.2f x %.2f um; bank stack %.1f um." \
    $core_width $core_height $die_width $die_height $stack_height]
  return
}

# Core outline
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]

# Macro top edges sit 1.5 um above a multiple of 6.9 um, where SRAM columns have routed clean.
# West edges sit midway between two reserved met4 tracks (x = 0.46 + 4.6 m um), so that no
# track's blockage runs along a macro edge and closes the pins there. Where that brings the east
# edge within 0.45 um of a track (half a track and the met4 spacing), the macro is centred
# between two tracks instead: the result buffer, 148.5 track pitches wide, would otherwise end
# on one.
proc track_x {x width direction} {
  set offset 2.76
  set east [expr {fmod($offset + $width - 0.46, 4.6)}]
  if {min($east, 4.6 - $east) < 0.45} {
    set offset [expr {round((2.76 - fmod($width, 4.6) / 2) * 100) / 100.0}]
  }
  set steps [expr {($x - $offset) / 4.6}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-9) : floor($steps + 1e-9)}]
  expr {$steps * 4.6 + $offset}
}

proc place_at {inst x y orient} {
  upvar grid grid
  set height [microns [[$inst getMaster] getHeight]]
  set top [expr {[snap_up [expr {$y + $height - 1.5}] 6.9] + 1.5}]
  set y [expr {round(($top - $height) / $grid) * $grid}]
  set x [track_x $x [microns [[$inst getMaster] getWidth]] up]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  return $y
}

# Loader strip west of the banks
# It carries the nets of the source pins and of the write-port controls on the west edge of
# column 0, with room for the loader's registers at a quarter density. The placer is left free
# to put the loader there or not: holding the loader's registers in the strip by a region raised
# the overflow of a trial global route ninefold, at the mouths of the write channels.
set loader_area 0.0
foreach inst [$block getInsts] {
  if {[string match u_loader.* [$inst getName]]} {
    set master [$inst getMaster]
    set loader_area [expr {$loader_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set west_nets [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] src_*]]
for {set row 0} {$row < $rows} {incr row} {
  incr west_nets [dict get $bank_edges [[bank_at 0 $row] getName] W]
}
set loader_strip [expr {max($min_channel, $loader_area / (0.25 * $stack_height) + $west_nets * $vertical_pitch)}]

# Channel between the columns: read controls of column 0 and write controls of column 1
set middle_nets 0
for {set row 0} {$row < $rows} {incr row} {
  incr middle_nets [dict get $bank_edges [[bank_at 0 $row] getName] E]
  incr middle_nets [dict get $bank_edges [[bank_at 1 $row] getName] W]
}
set middle_channel [expr {max($min_channel, $middle_nets * $vertical_pitch)}]

# Read channels
# The fixed outline leaves the core taller than the stack. The spare height, less 6.9 um for the
# snap of each macro row, goes to the read channels: besides the read data they carry the loader's
# and the clock tree's way east, and they overflowed first in trial global routes.
if {$rows == 4} {
  set spare [expr {$core_top - $core_bottom - $stack_height - 4 * 6.9}]
  set extra [expr {max(0.0, floor($spare / 2 / 6.9) * 6.9)}]
  foreach channel {1 3} {
    lset stack_channels $channel [expr {[lindex $stack_channels $channel] + $extra}]
  }
} else {
  set spare [expr {$core_top - $core_bottom - $stack_height - 3 * 6.9}]
  lset stack_channels 1 [expr {[lindex $stack_channels 1] + max(0.0, floor($spare / 6.9) * 6.9)}]
}

# Bank columns
set column_left [list [expr {$core_left + $loader_strip}] [expr {$core_left + $loader_strip + $bank_width + $middle_channel}]]
set y [expr {$core_bottom + [lindex $stack_channels 0]}]
if {$rows == 2} {
  set line_bottom [place_at $line_inst [lindex $column_left 1] [expr {$core_bottom + $line_channel}] R0]
  set y [expr {$line_bottom + $line_height + [lindex $stack_channels 0]}]
}
for {set row 0} {$row < $rows} {incr row} {
  foreach column {0 1} {
    set inst [bank_at $column $row]
    set placed_y [place_at $inst [lindex $column_left $column] $y [lindex $bank_orient $row]]
  }
  set y [expr {$placed_y + $bank_height + [lindex $stack_channels [expr {$row + 1}]]}]
}
set stack_right [expr {[lindex $column_left 1] + $bank_width}]
set stack_top [expr {$y - [lindex $stack_channels $rows]}]
if {$stack_top > $core_top + 1e-6} {
  utl::error FLW 906 [format "The bank stack ends at %.1f um, above the core top at %.1f um." $stack_top $core_top]
}

# Line buffer of the 2-lane part, south and east of the banks, read port (north edge) towards the
# datapath
# Its north-west corner stands beside the mouth of the read channel of rows 0 and 1, whose nets
# turn north past it, so the channel between it and the banks carries those too.
if {$rows == 4} {
  set east_nets [expr {[dict get $line_edges W] + [stack_nets N 0] + [stack_nets S 1]}]
  for {set row 0} {$row < $rows} {incr row} {
    incr east_nets [dict get $bank_edges [[bank_at 1 $row] getName] E]
  }
  set line_left [expr {$stack_right + max($min_channel, $east_nets * $vertical_pitch)}]
  set line_bottom [expr {$core_bottom + max($min_channel, [dict get $line_edges S] * $horizontal_pitch)}]
  place_at $line_inst $line_left $line_bottom R0
}

# Result buffer at the east edge, read port (north edge) towards the output logic
set result_inst [lindex $result_buffer 0]
set result_edges [edge_nets $result_inst]
set result_width [microns [[$result_inst getMaster] getWidth]]
set result_left [expr {$core_right - max($min_channel, [dict get $result_edges E] * $vertical_pitch) - $result_width}]
set result_left [track_x $result_left $result_width down]
set result_bottom [expr {$core_bottom + max($min_channel, [dict get $result_edges S] * $horizontal_pitch)}]
set line_right [microns [[$line_inst getBBox] xMax]]
set gap [expr {$result_left - max($line_right, $stack_right)}]
if {$gap < max($min_channel, ([dict get $line_edges E] + [dict get $result_edges W]) * $vertical_pitch)} {
  utl::error FLW 907 [format "The result buffer is %.1f um from the macros west of it, too close for the channel." $gap]
}
place_at $result_inst $result_left $result_bottom R0

foreach inst [concat $banks $line_buffer $result_buffer] {
  set box [$inst getBBox]
  foreach side [list [$box xMin] [$box xMax]] {
    set offset [expr {fmod([microns $side] - 0.46, 4.6)}]
    if {min($offset, 4.6 - $offset) < 0.45 - 1e-6} {
      utl::error FLW 909 [format "%s has an edge at x = %.2f um, on a reserved met4 track." [$inst getName] [microns $side]]
    }
  }
}

# Keep the placer out of the channels between banks
# Global placement fills channels between SRAMs with logic, and routing then overflows at their
# mouths. Soft blockages keep it out while legalization may still use them. The read channels
# stay open for the capture flops over the data pins.
proc soft_blockage {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setSoft
}
set rows_y {}
for {set row 0} {$row < $rows} {incr row} {
  set box [[bank_at 0 $row] getBBox]
  lappend rows_y [list [microns [$box yMin]] [microns [$box yMax]]]
}
set stack_left [lindex $column_left 0]
set top_row [expr {$rows - 1}]
soft_blockage [expr {[lindex $column_left 0] + $bank_width}] [lindex $rows_y 0 0] [lindex $column_left 1] [lindex $rows_y $top_row 1]
if {$rows == 4} {
  soft_blockage $stack_left [lindex $rows_y 1 1] $stack_right [lindex $rows_y 2 0]
  soft_blockage $stack_left $core_bottom $stack_right [lindex $rows_y 0 0]
}
soft_blockage $stack_left [lindex $rows_y $top_row 1] $stack_right $core_top

# East side of the stack and the mouths of the read channels
# Nets that leave the channels fan out along the stack's east side, and trial global routes
# overflowed where cells stood there. A strip of 40 um along the stack and the last 60 um of each
# read channel stay free of global placement.
soft_blockage $stack_right [lindex $rows_y 0 0] [expr {$stack_right + 40.0}] [lindex $rows_y $top_row 1]
foreach {below above} [lrange {0 1 2 3} 0 $top_row] {
  soft_blockage [expr {$stack_right - 60.0}] [lindex $rows_y $below 1] $stack_right [lindex $rows_y $above 0]
}

utl::info FLW 908 [format "Loader strip %.1f um, column channel %.1f um, stack channels %s um." \
  $loader_strip $middle_channel [lmap width $stack_channels {format %.1f $width}]]

# Scan flops
# The swap makes each flop anew under its name, which drops the exceptions on its pins, so the
# constraints are read again after it.
source $::env(DESIGN_FLOW_DIR)/scan_swap.tcl
read_sdc $::env(FUNC_SDC)

# Configuration logic along the north edge
# Its registers are held to a band 150 um deep along the north edge, east of the stack, where the
# ring pins follow them. Left free they sat in the middle of the datapath. The band is set after
# the swap, which makes the flops anew.
set config_region [odb::dbRegion_create $block config_north]
odb::dbBox_create $config_region [expr {round($stack_right * $dbu)}] [expr {round(($core_top - 150.0) * $dbu)}] \
  [expr {round($core_right * $dbu)}] [expr {round($core_top * $dbu)}]
set config_group [odb::dbGroup_create $config_region config_north]
set config_count 0
foreach inst [$block getInsts] {
  if {[string match u_config.* [$inst getName]]} {
    $config_group addInst $inst
    incr config_count
  }
}
utl::info FLW 913 [format "%d configuration cells held to the north band." $config_count]

# Capture flops over the SRAM read pins
# Each read data output must drive its capture flop alone, within 100 um (specification,
# Memories). Left free, the placer put the flops up to 1.3 mm from their pins, behind repair
# buffers, and with one band along each macro it still slid them up to 220 um along the edge
# towards their loads. The flops are held in boxes 25 um deep beyond the halo, each over a run of
# read pins no more than 30 um wide, and the nets into them are kept from repair. Like the
# configuration band, this is set after the swap, which makes the flops anew.
set capture_depth 25.0
set capture_margin 6.0
set capture_run 30.0
set capture_count 0
set capture_boxes 0
foreach macro [concat $banks $line_buffer $result_buffer] {
  set captures {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      if {[[$load getMTerm] getName] ne "D" || [llength [$net getITerms]] != 2} {
        utl::error FLW 916 "[$macro getName]/[[$iterm getMTerm] getName] drives more than the D pin of a flop."
      }
      set box [$iterm getBBox]
      lappend captures [list [microns [$box xMin]] [microns [$box xMax]] \
        [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}] [$load getInst]]
      $net setDoNotTouch 1
    }
  }
  if {[llength $captures] == 0} {
    utl::error FLW 917 "[$macro getName] has no read data output in use."
  }

  set macro_box [$macro getBBox]
  set top [microns [$macro_box yMax]]
  set bottom [microns [$macro_box yMin]]
  if {[lindex $captures 0 2] > ($top + $bottom) / 2} {
    set y1 [expr {$top + $macro_halo}]
    set y2 [expr {$y1 + $capture_depth}]
  } else {
    set y2 [expr {$bottom - $macro_halo}]
    set y1 [expr {$y2 - $capture_depth}]
  }

  # Runs of neighbouring pins, west to east
  set runs {}
  set run {}
  foreach capture [lsort -real -index 0 $captures] {
    if {[llength $run] && [lindex $capture 1] - [lindex $run 0 0] > $capture_run} {
      lappend runs $run
      set run {}
    }
    lappend run $capture
  }
  lappend runs $run

  foreach run $runs {
    set x1 [expr {[lindex $run 0 0] - $capture_margin}]
    set x2 [expr {[lindex $run end 1] + $capture_margin}]
    set name capture_[string map {. _ [ _ ] _} [$macro getName]]_[incr capture_boxes]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach capture $run {
      $group addInst [lindex $capture 3]
      incr capture_count
    }
  }
}
utl::info FLW 918 [format "%d SRAM capture flops held in %d boxes %.0f um deep over their read pins." \
  $capture_count $capture_boxes $capture_depth]
