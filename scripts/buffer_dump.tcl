# Buffers of the repairs, their nets and the pins at the ends, at the slow corner

proc give_up {message} {
  puts "buffer_dump: $message"
  exit 1
}

foreach name {STAGE_DB STAGE_SDC SLOW_LIB_FILES SPEF_FILE PLATFORM_DIR BUFFER_DUMP} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "set $name"
  }
}
foreach file [concat $::env(SLOW_LIB_FILES) [list $::env(STAGE_DB) $::env(STAGE_SDC) $::env(SPEF_FILE)]] {
  if {![file readable $file]} {
    give_up "cannot read $file"
  }
}

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
read_sdc $::env(STAGE_SDC)
read_spef $::env(SPEF_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set corner [sta::cmd_corner]

# Same names as the two repair origins of cell_accounting.py
set pattern {^(rebuffer|split|gate_clone|clone|load_slew|max_cap|wire|max_length)\d}

proc microns {value} {
  return [format %.3f [expr {$value / double($::micron)}]]
}

proc microns_pair {location} {
  return [list [microns [lindex $location 0]] [microns [lindex $location 1]]]
}

proc picofarads {value} {
  return [format %.6f [expr {$value * 1e12}]]
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Input pin capacitance by master and pin, from the slow Liberty
proc pin_capacitance {master pin} {
  set key $master/$pin
  if {![info exists ::pin_caps($key)]} {
    set port [lindex [get_lib_pins -quiet */$master/[string map {[ \\[ ] \\]} $pin]] 0]
    set ::pin_caps($key) [expr {$port eq "" ? "-" : [format %.6f [get_property $port capacitance]]}]
  }
  return $::pin_caps($key)
}

proc timing_of {pin} {
  return [list [get_property $pin slew_max] [get_property $pin slack_max]]
}

set out [open $::env(BUFFER_DUMP) w]

# Libraries, signal wire RC and the design-wide limits of the SDC
foreach lib $::env(SLOW_LIB_FILES) {
  puts $out [join [list library $lib] \t]
}
puts $out [join [list wire_rc [format %.6g [expr {[est::wire_signal_resistance $corner] * 1e-6}]] \
  [format %.6g [expr {[est::wire_signal_capacitance $corner] * 1e6}]]] \t]
set stream [open $::env(STAGE_SDC)]
set sdc [read $stream]
close $stream
array set limits {max_transition - max_capacitance - max_fanout -}
foreach line [split $sdc \n] {
  if {![regexp {^set_(max_transition|max_capacitance|max_fanout)\s} $line -> limit]} continue
  if {![regexp {^set_\S+\s+(\S+)\s+\[current_design\]\s*$} $line -> limits($limit)]} {
    give_up "only design-wide limits are taken, not this line of $::env(STAGE_SDC): $line"
  }
}
foreach limit {max_transition max_capacitance max_fanout} {
  puts $out [join [list limit $limit $limits($limit)] \t]
}

# Driving cells of the input ports
set driving_line {^set_driving_cell\s.*-lib_cell\s+(\S+)\s+-pin\s+\{?(\w+)\}?.*\[get_ports\s+(?:\{([^\}]+)\}|([^\]\s]+))\]\s*$}
foreach line [split $sdc \n] {
  if {[regexp $driving_line $line -> cell pin braced bare]} {
    set transition 0
    regexp {\-input_transition_rise\s+(\S+)} $line -> transition
    set driving_cells([expr {$braced ne "" ? $braced : $bare}]) [list $cell $pin input=$transition]
  }
}

# Repair cells
set nets {}
set cells 0
foreach inst [$block getInsts] {
  if {![regexp $pattern [$inst getName]]} continue
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
  set inputs {}
  set output "-"
  set output_pin "-"
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
    if {[$iterm isOutputSignal]} {
      set output [[$iterm getNet] getName]
      set output_pin $iterm
      lappend nets [$iterm getNet]
    } elseif {[$iterm isInputSignal]} {
      lappend inputs [[$iterm getNet] getName]
      lappend nets [$iterm getNet]
    }
  }
  if {$output_pin eq "-"} {
    give_up "[$inst getName] drives no net"
  }
  puts $out [join [list cell [$inst getName] [$master getName] [format %.3f $area] $output \
    {*}[timing_of [sta::db_to_sta_pin $output_pin]] {*}$inputs] \t]
  incr cells
}
if {$cells == 0} {
  give_up "no repair cells in $::env(STAGE_DB)"
}

# Nets that repair cells read or drive, with the driver and every sink
set drivers {}
foreach net [lsort -unique $nets] {
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
  set sta_net [sta::db_net_to_sta $net]
  set total [$sta_net capacitance $corner max]
  set wire_cap [$sta_net wire_capacitance $corner max]
  set driver "-"
  set sinks {}
  foreach iterm [$net getITerms] {
    set location [lrange [$iterm getAvgXY] 1 2]
    if {[$iterm isOutputSignal]} {
      set driver [list [pin_name $iterm] [[$iterm getInst] getMaster] $location]
      lappend drivers [list pin $iterm]
    } elseif {[$iterm isInputSignal]} {
      set master [[[$iterm getInst] getMaster] getName]
      lappend sinks [list [pin_name $iterm] $master [pin_capacitance $master [[$iterm getMTerm] getName]] $location]
    }
  }
  foreach bterm [$net getBTerms] {
    set location [lrange [$bterm getFirstPinLocation] 1 2]
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [list port:[$bterm getName] port $location]
      lappend drivers [list port $bterm]
    } else {
      set load [sta::port_ext_pin_cap [sta::db_to_sta $bterm] max]
      lappend sinks [list port:[$bterm getName] port [picofarads $load] $location]
    }
  }
  if {$driver eq "-"} {
    set driver [list - - {0 0}]
  } elseif {[lindex $driver 1] ne "port"} {
    lset driver 1 [[lindex $driver 1] getName]
  }
  lassign $driver driver_pin driver_master driver_location
  puts $out [join [list net [$net getName] $driver_pin $driver_master {*}[microns_pair $driver_location] \
    [microns $length] [picofarads $total] [picofarads $wire_cap]] \t]
  foreach sink $sinks {
    lassign $sink pin master capacitance location
    puts $out [join [list sink [$net getName] $pin $master $capacitance {*}[microns_pair $location]] \t]
  }
}

# Drivers of those nets outside the repairs, with the slew at each of their inputs
foreach entry $drivers {
  lassign $entry kind object
  if {$kind eq "port"} {
    set cell [expr {[info exists driving_cells([$object getName])] ? $driving_cells([$object getName]) : {port -}}]
    puts $out [join [list driver port:[$object getName] {*}[lrange $cell 0 1] \
      {*}[timing_of [sta::db_to_sta $object]] {*}[lrange $cell 2 end]] \t]
    continue
  }
  set inst [$object getInst]
  if {[regexp $pattern [$inst getName]]} continue
  set input_slews {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK} || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    lappend input_slews [[$iterm getMTerm] getName]=[get_property [sta::db_to_sta_pin $iterm] slew_max]
  }
  puts $out [join [list driver [pin_name $object] [[$inst getMaster] getName] [[$object getMTerm] getName] \
    {*}[timing_of [sta::db_to_sta_pin $object]] {*}$input_slews] \t]
}
close $out
puts "buffer_dump: $cells repair cells, [llength [lsort -unique $nets]] nets"
