# Idle against workload power, and the share of flip-flops behind a clock gate

set ratio_limit_pct 15.0
set gated_limit_pct 90.0
set annotated_limit_pct 99.0

set root [file normalize [file join [file dirname [info script]] ..]]
if {![info exists ::env(PDK_ROOT)]} {
  puts "FAIL  PDK_ROOT is not set"
  exit 1
}

set failures 0
proc verdict {ok what} {
  puts [format "%-4s  %s" [expr {$ok ? "PASS" : "FAIL"}] $what]
  if {!$ok} {
    incr ::failures
  }
}

proc give_up {message} {
  puts "FAIL  $message"
  puts "power_check: cannot run"
  exit 1
}

proc env_or {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

proc read_checked {command file} {
  if {![file readable $file]} {
    give_up "cannot read $file"
  }
  if {[catch {uplevel 1 [list {*}$command $file]} message]} {
    give_up "cannot read $file: $message"
  }
}

# Libraries at the typical corner
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
foreach lib [concat [list [env_or TYPICAL_LIB $lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib]] \
               [env_or SRAM_LIB_FILES {}]] {
  read_checked read_liberty $lib
}

# Design, routed or as the final netlist
if {![info exists ::env(POWER_DESIGN)]} {
  give_up "set POWER_DESIGN to the routed .odb or .def, or the final netlist (.v)"
}
set design $::env(POWER_DESIGN)
if {[regexp {\.odb$} $design]} {
  read_checked read_db $design
} else {
  foreach name {TECH_LEF SC_LEF} {
    if {![info exists ::env($name)]} {
      give_up "reading $design needs $name"
    }
    read_checked read_lef $::env($name)
  }
  foreach lef [env_or ADDITIONAL_LEFS {}] {
    read_checked read_lef $lef
  }
  if {[regexp {\.v(\.gz)?$} $design]} {
    read_checked read_verilog $design
    if {[catch {link_design [env_or TOP rmd]} message]} {
      give_up "cannot link $design: $message"
    }
  } else {
    read_checked read_def $design
  }
}

# The SDC takes the core period from CORE_PERIOD, which must be the period that the workload ran
# at, since the clock pins take their rate from the SDC and the rest from the activity file
set ::clock_tree_built 1
read_checked read_sdc [env_or CHECK_SDC $root/constraints/rmd_func.sdc]
set_propagated_clock [all_clocks]
set core_period [get_property [get_clocks core_clk] period]
if {[info exists ::env(SPEF_FILE)]} {
  read_checked read_spef $::env(SPEF_FILE)
} else {
  puts "note: no SPEF given, power without wire parasitics"
}

# Activity from a VCD or SAIF file, under the block's scope in the testbench
proc read_activity {file} {
  set scope [env_or ACTIVITY_SCOPE rmd_tb/dut]
  if {[regexp {\.saif(\.gz)?$} $file]} {
    read_checked [list read_saif -scope $scope] $file
  } else {
    read_checked [list read_vcd -scope $scope] $file
  }
}

# Standard-cell power in W, the design total less macros and pads
proc cell_power {} {
  set power [sta::design_power [sta::cmd_scene]]
  expr {[lindex $power 3] - [lindex $power 19] - [lindex $power 23]}
}

proc net_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  expr {$net eq "NULL" ? "" : $net}
}

proc output_pins {cell} {
  get_pins -quiet -of_objects $cell -filter "direction == output"
}

proc is_gate {cell} {
  expr {[[[sta::sta_to_db_inst $cell] getMaster] findMTerm GCLK] ne "NULL"}
}

proc is_buffer {cell} {
  set lib [get_lib_cells -quiet -of_objects $cell]
  expr {$lib ne "" && ([$lib is_buffer] || [$lib is_inverter])}
}

# Clock gates and the nets below them, through buffers, inverters and further gates
set gates {}
foreach cell [get_cells -hierarchical *] {
  if {[is_gate $cell]} {
    lappend gates $cell
  }
}
if {[llength $gates] == 0} {
  give_up "no clock gate in the design"
}
set gated_nets [dict create]
set pending {}
foreach gate $gates {
  foreach pin [output_pins $gate] {
    lappend pending [net_of $pin]
  }
}
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {$net eq "" || [dict exists $gated_nets [get_full_name $net]]} continue
  dict set gated_nets [get_full_name $net] $net
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[is_buffer $cell] || [is_gate $cell]} {
      foreach output [output_pins $cell] {
        lappend pending [net_of $output]
      }
    }
  }
}

# Share of flip-flops behind a clock gate, tracing each clock pin back to a port
proc clock_source {net} {
  global source_of
  set name [get_full_name $net]
  if {[info exists source_of($name)]} {
    return $source_of($name)
  }
  set result [list "" 0]
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input"} {
      set result [list [get_full_name $port] 0]
    }
  }
  if {[lindex $result 0] eq ""} {
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      if {[is_gate $cell]} {
        set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
        set result [list [lindex [clock_source [net_of $clock_pin]] 0] 1]
      } elseif {[is_buffer $cell]} {
        set input [get_pins -of_objects $cell -filter "direction == input"]
        set result [clock_source [net_of $input]]
      } else {
        set result [list "logic [get_full_name $driver]" 0]
      }
    }
  }
  set source_of($name) $result
  return $result
}

set flops 0
set gated 0
set by_port [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
  incr flops
  lassign [clock_source [net_of $pin]] port behind_gate
  if {$port eq ""} {
    set port "no source"
  }
  if {$behind_gate} {
    incr gated
  } else {
    dict incr by_port $port
  }
}
if {$flops == 0} {
  give_up "no flip-flops found"
}
set share [expr {100.0 * $gated / $flops}]
dict for {port count} $by_port {
  puts "      ungated flip-flops clocked from $port: $count"
}
verdict [expr {$share >= $gated_limit_pct}] \
  [format "%d of %d flip-flops behind a clock gate (%.1f%%), limit %.0f%%" $gated $flops $share $gated_limit_pct]

# Idle power with the clocks running, the inputs quiet and every clock gate closed
# The timer keeps a gated clock running whatever its enable says, so every pin below a gate is
# given zero activity by hand. These settings are taken back before the workload is read.
set held_pins {}
if {[info exists ::env(IDLE_ACTIVITY)]} {
  read_activity $::env(IDLE_ACTIVITY)
  set idle_source "activity of $::env(IDLE_ACTIVITY)"
} else {
  set_power_activity -input -density 0 -duty 0
  foreach gate $gates {
    foreach pin [get_pins -of_objects $gate] {
      if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] ne "CLK"} {
        lappend held_pins $pin
      }
    }
  }
  dict for {name net} $gated_nets {
    lappend held_pins {*}[get_pins -quiet -of_objects $net]
  }
  foreach pin $held_pins {
    set_power_activity -pins $pin -density 0 -duty 0
  }
  set idle_source "inputs quiet, [llength $gates] clock gates closed"
}
set idle_power [cell_power]

# Full load from the workload run
if {![info exists ::env(WORKLOAD_ACTIVITY)]} {
  verdict 0 "idle against workload power: set WORKLOAD_ACTIVITY to the VCD or SAIF of the workload run"
  puts "power_check: $failures items failed"
  exit 1
}
if {[llength $held_pins]} {
  unset_power_activity -input
  foreach pin $held_pins {
    unset_power_activity -pins $pin
  }
}
read_activity $::env(WORKLOAD_ACTIVITY)
set workload_power [cell_power]
if {$workload_power <= 0.0} {
  give_up "no workload power: the activity file did not annotate the design"
}

# Where each cell pin's activity came from
# Pins of a clock network that no gate stops take the clock's rate from the SDC, whatever the file
# says, so they count as annotated. Any other pin without the file's activity gets one that the
# timer propagates from its inputs, which can be far from the simulated one.
set from_file 0
set from_clock 0
set constant 0
set missing_count 0
set whole_cells {}
set whole_pins 0
set missing_pins [dict create]
foreach cell [sta::network_leaf_instances] {
  if {[$cell liberty_cell] eq "NULL"} continue
  set cell_missing {}
  set cell_pins 0
  foreach pin [get_pins -quiet -of_objects $cell] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr cell_pins
    switch -- [lindex [get_property $pin activity] 2] {
      saif - vcd {
        incr from_file
      }
      clock {
        incr from_clock
      }
      constant {
        incr constant
      }
      default {
        lappend cell_missing $pin
      }
    }
  }
  incr missing_count [llength $cell_missing]
  if {[llength $cell_missing] == 0} continue
  if {[llength $cell_missing] == $cell_pins} {
    lappend whole_cells $cell
    incr whole_pins $cell_pins
  } else {
    foreach pin $cell_missing {
      dict lappend missing_pins "[get_property $cell ref_name] [get_property $pin lib_pin_name]" $pin
    }
  }
}
set pin_count [expr {$from_file + $from_clock + $constant + $missing_count}]
if {$pin_count == 0} {
  give_up "no cell pins with a Liberty view"
}
puts [format "      activity of %d cell pins: %d from the workload file, %d from the clock, %d constant, %d without" \
  $pin_count $from_file $from_clock $constant $missing_count]

# Pins left without the file's activity, with what the file holds for a cell of each kind
proc plain_name {object} {
  string map {\\ {}} [get_full_name $object]
}

proc saif_entries {file cells} {
  set wanted [dict create]
  foreach cell $cells {
    dict set wanted $cell 1
  }
  set found [dict create]
  set channel [open [expr {[regexp {\.gz$} $file] ? "|gzip -dc [list $file]" : $file}]]
  set current ""
  while {[gets $channel line] >= 0} {
    if {[string first "(INSTANCE" $line] >= 0} {
      regexp {\(INSTANCE\s+(\S+)} $line -> name
      set name [string map {\\ {}} $name]
      set current [expr {[dict exists $wanted $name] ? $name : ""}]
      if {$current ne "" && ![dict exists $found $current]} {
        dict set found $current {}
      }
    } elseif {$current ne "" && [regexp {^\s*\((\S+)\s+\(T0} $line -> net]} {
      dict lappend found $current [string map {\\ {}} $net]
    }
  }
  close $channel
  return $found
}

proc missing_reason {entries cell pin} {
  if {$entries eq "none"} {
    return "not looked up in a VCD"
  }
  if {![dict exists $entries $cell]} {
    return "the file has no entry for $cell"
  }
  set names [dict get $entries $cell]
  if {$pin eq ""} {
    return "the file lists $cell with [join [lrange $names 0 5] {, }]"
  }
  if {[lsearch -exact $names $pin] >= 0} {
    return "the file has $pin of $cell, which the timer did not take"
  }
  regsub {\[.*$} $pin {} base
  set near [lsearch -all -inline -regexp $names "^[regsub -all {\W} $base {\\&}](\\\[|$)"]
  if {[llength $near]} {
    return "the file lists $cell with [join $near {, }] but no $pin"
  }
  return "the file lists $cell without $pin"
}

if {$missing_count} {
  set shown_kinds 10
  set kinds [lsort -stride 2 -index 1 -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $missing_pins]
  set kinds [lrange $kinds 0 [expr {2 * $shown_kinds - 1}]]
  set lookups {}
  if {[llength $whole_cells]} {
    lappend lookups [plain_name [lindex $whole_cells 0]]
  }
  foreach {kind pins} $kinds {
    lappend lookups [plain_name [get_cells -of_objects [lindex $pins 0]]]
  }
  if {[regexp {\.saif(\.gz)?$} $::env(WORKLOAD_ACTIVITY)]} {
    set entries [saif_entries $::env(WORKLOAD_ACTIVITY) $lookups]
  } else {
    set entries none
  }

  if {[llength $whole_cells]} {
    set names [lmap cell $whole_cells {plain_name $cell}]
    set hidden [llength [lsearch -all -glob $names {_*}]]
    puts [format "      without activity: %d cells with none of their pins (%d pins), e.g. %s: %s" \
      [llength $whole_cells] $whole_pins \
      [join [lrange $names 0 2] {, }] [missing_reason $entries [lindex $names 0] ""]]
    if {$hidden} {
      puts "      without activity: $hidden of those cells are named with a leading underscore, which a\
        simulator's dump leaves out unless told to trace such names"
    }
  }
  foreach {kind pins} $kinds {
    set pin [lindex $pins 0]
    set cell [plain_name [get_cells -of_objects $pin]]
    set count [expr {[llength $pins] == 1 ? "1 pin" : "[llength $pins] pins"}]
    puts [format "      without activity: %s, %s, e.g. %s: %s" $kind $count [plain_name $pin] \
      [missing_reason $entries $cell [get_property $pin lib_pin_name]]]
  }
  if {[dict size $missing_pins] > $shown_kinds} {
    puts "      without activity: [expr {[dict size $missing_pins] - $shown_kinds}] more kinds of cell pin"
  }
}

set annotated_pct [expr {100.0 * ($pin_count - $missing_count) / $pin_count}]
verdict [expr {$annotated_pct >= $annotated_limit_pct}] \
  [format "%.3f%% of cell pins take the workload's activity, limit %.0f%%" $annotated_pct $annotated_limit_pct]

set ratio [expr {100.0 * $idle_power / $workload_power}]
puts [format "      workload: %.3f mW of standard-cell power (%s), core_clk at %.2f ns in the SDC" \
  [expr {1e3 * $workload_power}] $::env(WORKLOAD_ACTIVITY) $core_period]
puts [format "      idle: %.3f mW (%s)" [expr {1e3 * $idle_power}] $idle_source]
verdict [expr {$ratio <= $ratio_limit_pct}] \
  [format "idle power %.1f%% of the workload's, limit %.0f%%" $ratio $ratio_limit_pct]

if {$failures} {
  puts "power_check: $failures items failed"
  exit 1
}
puts "power_check: all items passed"
exit 0
