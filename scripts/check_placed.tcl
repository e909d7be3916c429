# Floorplan and scan checks on a placed design (PLACED_DESIGN: .odb or .def, PART: p60 or p30)

set utilization_low 0.40
set utilization_high 0.50
set keep_out_um 14.0
set bank_master sky130_sram_1kbyte_1rw1r_32x256_8
set line_master sky130_sram_1kbyte_1rw1r_8x1024_8
set result_master sky130_sram_2kbyte_1rw1r_32x512_8
set chain_spread 0.10

# Banks, scan chains and die of each part
# The 720p30 part's die is the outline fixed at its RTL freeze, and its chain count is that of its
# first synthesis.
set parts {
  p60 {banks 8 chains 9 die {3040.60 2031.84}}
  p30 {banks 4 chains 10 die {2355.20 1574.88}}
}
set part [expr { [info exists ::env(PART)] ? $::env(PART) : "p60" }]
if { ![dict exists $parts $part] } {
  puts "check_placed: FAIL  PART is '$part', not one of [dict keys $parts]"
  exit 1
}
set bank_count [dict get $parts $part banks]
set chain_count [dict get $parts $part chains]
lassign [dict get $parts $part die] die_width_um die_height_um
set top_signal_layer met4
set sram_pattern sky130_sram_*
set capture_flop_pattern {^sky130_fd_sc_hd__s?e?df}
set capture_distance_um 100.0
set pin_sides {
  src_*      west
  res_*      east
  ring_*     north
  core_clk   north
  core_rst_n north
  scan_*     south
}

# First stages of rmd_sync and rmd_reset_sync instances (u_*sync*, u_*reset*)
set sync_first_pattern {(^|\.)u_[^.]*(sync|reset)[^.]*\.stage1($|\$|\\\[)}

set ::failures 0
proc verdict { ok what } {
  set what [string trimright $what]
  if { $ok } {
    puts "check_placed: pass  $what"
  } else {
    puts "check_placed: FAIL  $what"
    incr ::failures
  }
}

# Design
if { [info exists ::env(PLACED_DESIGN)] } {
  set design $::env(PLACED_DESIGN)
  if { ![file exists $design] } {
    puts "check_placed: FAIL  $design does not exist"
    exit 1
  }
  if { [string match *.def $design] } {
    foreach name {TECH_LEF SC_LEF} {
      if { ![info exists ::env($name)] } {
        puts "check_placed: FAIL  reading a DEF needs $name"
        exit 1
      }
      read_lef $::env($name)
    }
    if { [info exists ::env(ADDITIONAL_LEFS)] } {
      foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
      }
    }
    read_def $design
  } else {
    read_db $design
  }
} elseif { [catch { ord::get_db_block } block] || $block == "NULL" } {
  puts "check_placed: FAIL  no design: set PLACED_DESIGN to a placed .odb or .def"
  exit 1
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

puts "check_placed:        part $part, [file tail [expr { [info exists design] ? $design : {the open design} }]]"

# Outline
set die_width [expr { double([$die dx]) / $dbu }]
set die_height [expr { double([$die dy]) / $dbu }]
verdict [expr { abs($die_width - $die_width_um) < 0.005 && abs($die_height - $die_height_um) < 0.005 }] \
  [format "die %.2f x %.2f um, expected %.2f x %.2f um" $die_width $die_height $die_width_um $die_height_um]

# Utilization
set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isFiller] || [string match *decap* [$master getName]] } {
    continue
  }
  if { ![$inst isPlaced] } {
    incr unplaced
  }
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}
set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]
set utilization [expr { ($cell_area + $macro_area) / $core_area }]
verdict [expr { $unplaced == 0 }] "every instance placed ($unplaced unplaced)"
verdict [expr { $utilization >= $utilization_low && $utilization <= $utilization_high }] \
  [format "utilization %.1f%% (%.0f um2 cells and taps, %.0f um2 macros, core %.0f um2),\
    target 45%%, bounds %.0f-%.0f%%" [expr { 100 * $utilization }] $cell_area $macro_area \
    $core_area [expr { 100 * $utilization_low }] [expr { 100 * $utilization_high }]]

# Macro keep-outs
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set worst_edge ""
set worst_edge_um 1e9
set worst_pair ""
set worst_pair_um 1e9
foreach macro $macros {
  set box [$macro getBBox]
  foreach gap [list [expr { [$box xMin] - [$core xMin] }] [expr { [$core xMax] - [$box xMax] }] \
                    [expr { [$box yMin] - [$core yMin] }] [expr { [$core yMax] - [$box yMax] }]] {
    set gap_um [expr { double($gap) / $dbu }]
    if { $gap_um < $worst_edge_um } {
      set worst_edge_um $gap_um
      set worst_edge [$macro getName]
    }
  }
  foreach other $macros {
    if { [$other getId] <= [$macro getId] } {
      continue
    }
    set other_box [$other getBBox]
    set gap_x [expr { max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax]) }]
    set gap_y [expr { max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax]) }]
    set gap_um [expr { double(max($gap_x, $gap_y)) / $dbu }]
    if { $gap_um < $worst_pair_um } {
      set worst_pair_um $gap_um
      set worst_pair "[$macro getName] and [$other getName]"
    }
  }
}
set kinds [dict create $bank_master 0 $line_master 0 $result_master 0]
set others {}
foreach macro $macros {
  set master [[$macro getMaster] getName]
  if { [dict exists $kinds $master] } {
    dict incr kinds $master
  } else {
    lappend others "[$macro getName] ($master)"
  }
}
verdict [expr { [dict get $kinds $bank_master] == $bank_count && [dict get $kinds $line_master] == 1
                && [dict get $kinds $result_master] == 1 && [llength $others] == 0 }] \
  [format "%d macros: %d banks, %d line buffer, %d result buffer, expected %d, 1 and 1 %s" [llength $macros] \
    [dict get $kinds $bank_master] [dict get $kinds $line_master] [dict get $kinds $result_master] $bank_count \
    [join [lrange $others 0 4] {, }]]
verdict [expr { $worst_edge_um >= $keep_out_um }] \
  [format "macro to core edge at least %.0f um (closest %.2f um, %s)" $keep_out_um $worst_edge_um $worst_edge]
if { [llength $macros] > 1 } {
  verdict [expr { $worst_pair_um >= $keep_out_um }] \
    [format "macro to macro at least %.0f um (closest %.2f um, %s)" $keep_out_um $worst_pair_um $worst_pair]
}

# Bank rows, alternating R0 and MX from the bottom row up, so that each
# pair of rows faces its read ports into one channel
set banks {}
foreach macro $macros {
  if { [[$macro getMaster] getName] == $bank_master } {
    lappend banks [list [$macro getName] [[$macro getBBox] yMin] [$macro getOrient]]
  }
}
verdict [expr { [llength $banks] == $bank_count }] "[llength $banks] banks of $bank_count"
set row -1
set row_y ""
set misoriented {}
foreach bank [lsort -integer -index 1 $banks] {
  lassign $bank name y orient
  if { $row_y == "" || $y - $row_y > 10 * $dbu } {
    incr row
    set row_y $y
  }
  set expected [expr { $row % 2 ? "MX" : "R0" }]
  if { $orient != $expected } {
    lappend misoriented "$name $orient in row $row"
  }
}
verdict [expr { [llength $misoriented] == 0 && [llength $banks] > 0 }] \
  "bank orientation by row, R0 then MX ([expr { $row + 1 }] rows) [join $misoriented {, }]"

# Line and result buffers with their read ports (north edge as drawn) up
set misoriented {}
foreach macro $macros {
  if { [[$macro getMaster] getName] in [list $line_master $result_master] && [$macro getOrient] != "R0" } {
    lappend misoriented "[$macro getName] [$macro getOrient]"
  }
}
verdict [expr { [llength $misoriented] == 0 }] "line and result buffers R0 [join $misoriented {, }]"

# Pin sides and layers
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set wrong_side {}
set high_pins {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
    continue
  }
  set name [$bterm getName]
  set expected ""
  foreach {pattern side} $pin_sides {
    if { [string match $pattern $name] } {
      set expected $side
      break
    }
  }
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getRoutingLevel] > $top_level } {
        lappend high_pins "$name on [[$box getTechLayer] getName]"
      }
      if { [$box xMin] <= [$die xMin] } { lappend sides west }
      if { [$box xMax] >= [$die xMax] } { lappend sides east }
      if { [$box yMin] <= [$die yMin] } { lappend sides south }
      if { [$box yMax] >= [$die yMax] } { lappend sides north }
    }
  }
  if { $expected == "" } {
    lappend wrong_side "$name has no side rule"
  } elseif { [lsearch -exact $sides $expected] < 0 } {
    set found [expr { [llength $sides] ? [join [lsort -unique $sides] /] : "no edge" }]
    lappend wrong_side "$name on $found, not $expected"
  }
}
verdict [expr { [llength $wrong_side] == 0 }] \
  "pin sides ([llength $wrong_side] wrong) [join [lrange $wrong_side 0 9] {; }]"

# Routing layers
set routing_limit ""
if { [info exists ::env(MAX_ROUTING_LAYER)] } {
  set routing_limit $::env(MAX_ROUTING_LAYER)
  verdict [expr { $routing_limit == $top_signal_layer }] \
    "MAX_ROUTING_LAYER $routing_limit, expected $top_signal_layer"
}
set block_level [$block getMaxRoutingLayer]
if { $block_level > 0 } {
  verdict [expr { $block_level <= $top_level }] \
    "routing layers of the design end at [[$tech findRoutingLayer $block_level] getName]"
} elseif { $routing_limit == "" } {
  verdict 0 "top routing layer unknown: the design sets none and MAX_ROUTING_LAYER is unset"
}
set decoder [odb::dbWireDecoder]
set high_wires {}
foreach net [$block getNets] {
  if { [$net getSigType] == "POWER" || [$net getSigType] == "GROUND" } {
    continue
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    $decoder begin $wire
    while { [set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
      if { $opcode == $odb::dbWireDecoder_TECH_VIA } {
        set layer [[$decoder getTechVia] getTopLayer]
      } elseif { $opcode == $odb::dbWireDecoder_VIA } {
        set layer [[$decoder getVia] getTopLayer]
      } else {
        set layer [$decoder getLayer]
      }
      if { $layer != "NULL" && [$layer getRoutingLevel] > $top_level } {
        lappend high_wires "[$net getName] on [$layer getName]"
        break
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layer [$sbox getTechLayer]
      if { $layer != "NULL" && [$layer getRoutingLevel] > $top_level } {
        lappend high_wires "[$net getName] on [$layer getName]"
        break
      }
    }
  }
}
verdict [expr { [llength $high_pins] == 0 }] \
  "signal pins up to $top_signal_layer ([llength $high_pins] above) [join [lrange $high_pins 0 4] {; }]"
verdict [expr { [llength $high_wires] == 0 }] \
  "signal wires up to $top_signal_layer ([llength $high_wires] nets above) [join [lrange $high_wires 0 4] {; }]"

# Net tracing through buffers, inverters and clock gates
proc single_input_output { inst } {
  set inputs {}
  set output NULL
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      lappend inputs $iterm
    } elseif { [$iterm isOutputSignal] } {
      set output $iterm
    }
  }
  if { [llength $inputs] != 1 || $output == "NULL"
       || [lsearch -exact {X Y} [[$output getMTerm] getName]] < 0 } {
    return {}
  }
  return [list [lindex $inputs 0] $output]
}

proc port_behind { net } {
  set inversions 0
  for { set hops 0 } { $hops < 64 && $net != "NULL" } { incr hops } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    set pins [single_input_output $inst]
    if { [[$driver getMTerm] getName] == "GCLK" } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [llength $pins] && [lindex $pins 1] == $driver } {
      if { [[$driver getMTerm] getName] == "Y" } {
        incr inversions
      }
      set net [[lindex $pins 0] getNet]
    } else {
      break
    }
  }
  return [list "" $inversions]
}

# Scan data pins and scan outputs that a net reaches through buffers and
# inverters, each with its inversion count
proc scan_sinks { net } {
  set sinks {}
  set queue [list $net 0]
  set seen [dict create]
  while { [llength $queue] } {
    set queue [lassign $queue net inversions]
    if { [dict exists $seen $net] } {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if { [string match scan_out* [$bterm getName]] } {
        lappend sinks [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      if { [[$iterm getMTerm] getName] == "SCD" } {
        lappend sinks [list flop [$iterm getInst] $inversions]
        continue
      }
      set pins [single_input_output [$iterm getInst]]
      if { [llength $pins] && [[lindex $pins 1] getNet] != "NULL" } {
        set flip [expr { [[[lindex $pins 1] getMTerm] getName] == "Y" }]
        lappend queue [[lindex $pins 1] getNet] [expr { $inversions + $flip }]
      }
    }
  }
  return $sinks
}

# Scan chains
set scan_flops [dict create]
set unswapped {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^sky130_fd_sc_hd__se?df} $master] } {
    dict set scan_flops [$inst getName] ""
  } elseif { [regexp {^sky130_fd_sc_hd__e?df} $master] } {
    lappend unswapped [$inst getName]
  }
}
verdict [expr { [llength $unswapped] == 0 }] \
  "every flip-flop a scan flop ([llength $unswapped] not) [join [lrange $unswapped 0 4] {, }]"

set chain_faults {}
set scan_ports [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in\[*}]]
if { $scan_ports != $chain_count } {
  lappend chain_faults "$scan_ports scan_in ports for $chain_count chains"
}
set chains {}
for { set index 0 } { $index < $chain_count } { incr index } {
  set in_term [$block findBTerm "scan_in\[$index\]"]
  if { $in_term == "NULL" || [$in_term getNet] == "NULL" } {
    lappend chain_faults "scan_in\[$index\] missing or unconnected"
    lappend chains [list $index "" {}]
    continue
  }
  set flops {}
  set net [$in_term getNet]
  set end ""
  set chain_inversions 0
  while { 1 } {
    set sinks [scan_sinks $net]
    if { [llength $sinks] != 1 } {
      set end "[llength $sinks] scan loads after [expr { [llength $flops] ? [lindex $flops end] : "scan_in\[$index\]" }]"
      break
    }
    lassign [lindex $sinks 0] kind sink flips
    incr chain_inversions $flips
    if { $kind == "port" } {
      set end $sink
      break
    }
    set inst $sink
    set name [$inst getName]
    if { ![dict exists $scan_flops $name] || [dict get $scan_flops $name] != "" } {
      set end "$name, met before or no scan flop"
      break
    }
    dict set scan_flops $name $index
    lappend flops $name
    set net [[$inst findITerm Q] getNet]
    if { $net == "NULL" } {
      set end "open Q at $name"
      break
    }
  }
  if { $end != "scan_out\[$index\]" } {
    lappend chain_faults "chain $index ends at $end, not scan_out\[$index\]"
  }

  # Domain and enable of every flop
  set domains {}
  foreach name $flops {
    set inst [$block findInst $name]
    set clock_pin [$inst findITerm CLK]
    set falling 0
    if { $clock_pin == "NULL" } {
      set clock_pin [$inst findITerm CLK_N]
      set falling 1
    }
    lassign [port_behind [$clock_pin getNet]] port inversions
    if { ($falling + $inversions) % 2 } {
      set port "$port (falling)"
    }
    if { [lsearch -exact $domains $port] < 0 } {
      lappend domains $port
    }
    lassign [port_behind [[$inst findITerm SCE] getNet]] enable inversions
    if { $enable != "scan_en" || $inversions % 2 } {
      lappend chain_faults "chain $index: SCE of $name is not scan_en"
    }
  }
  if { [llength $domains] != 1 } {
    lappend chain_faults "chain $index has clock domains [join $domains {, }]"
  }
  if { [llength $flops] && [regexp $sync_first_pattern [lindex $flops end]] } {
    lappend chain_faults "chain $index ends on synchronizer first stage [lindex $flops end]"
  }
  lappend chains [list $index [join $domains /] $flops [expr { $chain_inversions % 2 }]]
}

set orphans {}
dict for {name chain} $scan_flops {
  if { $chain == "" } {
    lappend orphans $name
  }
}
if { [llength $orphans] } {
  lappend chain_faults "[llength $orphans] scan flops in no chain, such as [lindex $orphans 0]"
}

set lengths [lmap chain $chains { llength [lindex $chain 2] }]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
foreach chain $chains {
  lassign $chain index domain flops inverting
  puts [format "check_placed:        chain %d  %-10s %6d flops%s" $index $domain [llength $flops] \
    [expr { $inverting == 1 ? ", inverting" : "" }]]
}
verdict [expr { [llength $chain_faults] == 0 }] \
  "$chain_count chains from scan_in to scan_out, one clock domain each, no synchronizer\
    first stage last, every scan flop chained [join [lrange $chain_faults 0 9] {; }]"
verdict [expr { $shortest > 0 && $longest <= (1.0 + $chain_spread) * $shortest }] \
  [format "chain lengths within %.0f%% (%d to %d)" [expr { 100 * $chain_spread }] $shortest $longest]

# Chain report, as the shift test reads it
set report_path ""
if { [info exists ::env(SCAN_CHAIN_REPORT)] } {
  set report_path $::env(SCAN_CHAIN_REPORT)
} elseif { [info exists ::env(REPORTS_DIR)] } {
  set report_path $::env(REPORTS_DIR)/scan_chains.txt
}
if { $report_path == "" } {
  verdict 0 "chain report not compared: set SCAN_CHAIN_REPORT or REPORTS_DIR"
} else {
  set mismatches {}
  if { [file exists $report_path] } {
    set stream [open $report_path]
    set reported [lsearch -all -inline -not -glob [split [string trim [read $stream]] \n] #*]
    close $stream
    foreach chain $chains line $reported {
      lassign $chain index domain flops
      set expected [list $index $domain [llength $flops] [lindex $flops 0] [lindex $flops end]]
      if { [regexp -all -inline {\S+} $line] != $expected } {
        lappend mismatches "chain $index reads '$line'"
      }
    }
  } else {
    lappend mismatches "no report"
  }
  verdict [expr { [llength $mismatches] == 0 }] \
    "chain report $report_path matches the netlist [join [lrange $mismatches 0 3] {; }]"
}

# SRAM read capture
proc pin_centre { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
}

set sram_kinds [dict create]
set unused_pins [dict create]
set used_pins 0
set capture_pins {}
set capture_faults {}
foreach macro $macros {
  set master [[$macro getMaster] getName]
  if { ![string match $sram_pattern $master] } {
    continue
  }
  dict lappend sram_kinds $master [$macro getName]
  set used 0
  foreach iterm [$macro getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set pin_name [[$iterm getMTerm] getName]
    set pin "[$macro getName]/$pin_name"
    # An output with nothing else on its net is left out, as the write port's
    # outputs are, and only a macro with no output in use fails
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getITermCount] + [$net getBTermCount] < 2 } {
      dict incr unused_pins [regsub {\[.*} $pin_name {}]
      continue
    }
    incr used

    # Buffers and inverters are followed to the flop, so that a pin behind
    # them still shows where its flop sits
    set between {}
    set flop_pin NULL
    while { 1 } {
      set loads [lmap load [$net getITerms] { expr { [$load isInputSignal] ? $load : [continue] } }]
      if { [llength $loads] != 1 || [$net getBTermCount] } {
        lappend capture_faults "$pin drives [llength $loads] cell pins and [$net getBTermCount] ports on [$net getName]"
        break
      }
      set load [lindex $loads 0]
      set cell [[$load getInst] getMaster]
      if { [regexp $capture_flop_pattern [$cell getName]] && [[$load getMTerm] getName] == "D" } {
        set flop_pin $load
        break
      }
      set pins [single_input_output [$load getInst]]
      if { ![llength $pins] || [[lindex $pins 1] getNet] == "NULL" || [llength $between] >= 16 } {
        lappend capture_faults "$pin reaches [[$load getInst] getName]/[[$load getMTerm] getName], no flop"
        break
      }
      lappend between "[[$load getInst] getName] ([regsub {^sky130_fd_sc_hd__} [$cell getName] {}])"
      set net [[lindex $pins 1] getNet]
    }
    if { $flop_pin == "NULL" } {
      continue
    }
    set flop [[$flop_pin getInst] getName]
    if { [llength $between] } {
      lappend capture_faults "$pin through [join $between {, }] to $flop"
    }
    lassign [pin_centre $iterm] pin_x pin_y
    lassign [pin_centre $flop_pin] flop_x flop_y
    set distance [expr { (abs($pin_x - $flop_x) + abs($pin_y - $flop_y)) / $dbu }]
    lappend capture_pins [list $master $pin $flop $distance [llength $between]]
  }
  incr used_pins $used
  if { $used == 0 } {
    lappend capture_faults "[$macro getName] has no data output in use"
  }
}

set capture_pins [lsort -real -decreasing -index 3 $capture_pins]
dict for {master instances} $sram_kinds {
  set pins [lsearch -all -inline -index 0 $capture_pins $master]
  if { [llength $pins] == 0 } {
    puts "check_placed:        $master  [llength $instances] macros, no capture flop found"
    continue
  }
  lassign [lindex $pins 0] master pin flop distance
  set behind [llength [lsearch -all -inline -not -index 4 $pins 0]]
  set over [llength [lmap capture $pins { expr { [lindex $capture 3] > $capture_distance_um ? 1 : [continue] } }]]
  puts [format "check_placed:        %s  %d macros, %d pins, %d behind other cells, %d over %.0f um,\
    worst %.1f um (%s to %s)" $master [llength $instances] [llength $pins] $behind $over $capture_distance_um \
    $distance $pin $flop]
}
dict for {bus count} $unused_pins {
  puts "check_placed:        $count SRAM $bus pins without a load, not checked"
}
verdict [expr { $used_pins > 0 && [llength $capture_faults] == 0 }] \
  "$used_pins SRAM data outputs in use, each with one load, a flop D pin\
    ([llength $capture_faults] not) [join [lrange $capture_faults 0 4] {; }]"

set far_pins {}
foreach capture $capture_pins {
  lassign $capture master pin flop distance
  if { $distance > $capture_distance_um } {
    lappend far_pins [format "%s to %s %.1f um" $pin $flop $distance]
  }
}
set worst_um [expr { [llength $capture_pins] ? [lindex $capture_pins 0 3] : 0.0 }]
verdict [expr { [llength $capture_pins] > 0 && [llength $capture_pins] == $used_pins && [llength $far_pins] == 0 }] \
  [format "SRAM data pin to capture flop D pin at most %.0f um (%d of %d pins measured, worst %.1f um,\
    %d over) %s" $capture_distance_um [llength $capture_pins] $used_pins $worst_um [llength $far_pins] \
    [join [lrange $far_pins 0 4] {; }]]

if { $::failures } {
  puts "check_placed: $::failures checks failed"
  exit 1
}
puts "check_placed: all checks passed"
exit 0
