# Paths from ring_rst_n to the enables of the live table's clock gate, on a netlist

set reset_port ring_rst_n
set live_pattern {(^|\.)live_(lambda|width)[[$]}
set live_flops_expected 630
set path_limit 1000

proc give_up {message} {
  puts "check_ring_reset: $message"
  puts "RING RESET FAIL  cannot check"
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

# Libraries
if {[info exists ::env(SLOW_LIB_FILE)]} {
  set cell_lib $::env(SLOW_LIB_FILE)
} elseif {[info exists ::env(PDK_ROOT)]} {
  set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
} else {
  give_up "set SLOW_LIB_FILE or PDK_ROOT"
}
foreach lib [concat [list $cell_lib] [env_or SRAM_LIB_FILES {}]] {
  read_checked read_liberty $lib
}

# Netlist
# The timer needs no LEF, but OpenROAD links only the cells that it has a LEF for, so a shell
# that reads LEF is given the views when they are set.
if {[llength [info commands read_lef]]} {
  foreach lef [concat [env_or TECH_LEF {}] [env_or SC_LEF {}] [env_or SRAM_LEF_FILES {}]] {
    read_checked read_lef $lef
  }
}
if {![info exists ::env(CHECK_NETLIST)]} {
  give_up "set CHECK_NETLIST to the synthesized netlist (build/synth/rmd.v)"
}
set netlist $::env(CHECK_NETLIST)
read_checked read_verilog $netlist
if {[catch {link_design [env_or TOP rmd]} message]} {
  give_up "cannot link $netlist: $message"
}
puts "check_ring_reset: netlist $netlist"

# A cell without a library model has no arcs, and a path through it would go unseen
set empty {}
foreach cell [get_cells -hierarchical *] {
  if {[get_lib_cells -quiet -of_objects $cell] eq ""} {
    lappend empty [get_full_name $cell]
  }
}
if {[llength $empty]} {
  give_up "[llength $empty] cells have no library model, such as [lindex $empty 0]"
}

if {[get_ports -quiet $reset_port] eq ""} {
  give_up "no port $reset_port"
}

# Live table flops
set live_flops {}
set live_count [dict create lambda 0 width 0]
foreach cell [all_registers -cells -edge_triggered] {
  if {[regexp $live_pattern [get_full_name $cell] -> - kind]} {
    lappend live_flops $cell
    dict incr live_count $kind
  }
}
puts [format "check_ring_reset: %d live table flops (%d live_lambda, %d live_width)" \
  [llength $live_flops] [dict get $live_count lambda] [dict get $live_count width]]
if {[llength $live_flops] != $live_flops_expected} {
  give_up "expected $live_flops_expected live table flops"
}

# Clock gate (a cell with a GCLK output) of each live flop, back through buffers and inverters
proc clock_gate_of {pin} {
  while 1 {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return [list "" "an unconnected pin"]
    }
    if {[get_ports -quiet -of_objects $net] ne ""} {
      return [list "" "port [get_full_name [get_ports -of_objects $net]]"]
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      return [list "" "[llength $driver] drivers on [get_full_name $net]"]
    }
    set cell [get_cells -of_objects $driver]
    if {[get_pins -quiet -of_objects $cell -filter "lib_pin_name == GCLK"] ne ""} {
      return [list $cell ""]
    }
    set lib_cell [get_lib_cells -of_objects $cell]
    if {!([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
      return [list "" "logic at [get_full_name $driver]"]
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
}

set gates [dict create]
set gate_flops [dict create]
foreach flop $live_flops {
  set clock_pin [get_pins -of_objects $flop -filter "is_register_clock == 1"]
  lassign [clock_gate_of $clock_pin] gate source
  if {$gate eq ""} {
    give_up "the clock of [get_full_name $flop] comes from $source, not a clock gate"
  }
  dict set gates [get_full_name $gate] $gate
  dict incr gate_flops [get_full_name $gate]
}
dict for {name gate} $gates {
  puts [format "check_ring_reset: clock gate %s (%s) clocks %d of them" \
    $name [get_name [get_lib_cells -of_objects $gate]] [dict get $gate_flops $name]]
}

proc path_pins {path_end} {
  lreverse [[$path_end path] pins]
}

# Clear and preset arcs
# The switch is sta_preset_clear_arcs_enabled. The older name sta_preset_clr_arcs_enabled sets
# nothing in the router's timer or in OpenSTA 3.1, so the switch is proven by a path from the
# reset port through a register output, which only a clear or preset arc can give. No clock is
# defined, and every path is searched as unconstrained.
set sta_preset_clear_arcs_enabled 1
set control [find_timing_paths -from [get_ports $reset_port] -through [all_registers -edge_triggered -output_pins] \
  -unconstrained -group_path_count 1 -endpoint_path_count 1]
if {[llength $control] == 0} {
  give_up "no path from $reset_port through a clear or preset arc, so the timer does not trace them"
}
set control_pin [get_full_name [lindex [path_pins [lindex $control 0]] 1]]
puts "check_ring_reset: clear and preset arcs traced (first from $reset_port into $control_pin)"

# Paths to the gate enables
proc path_text {path_end} {
  set hops {}
  set previous ""
  foreach pin [path_pins $path_end] {
    if {[get_property $pin is_port]} {
      lappend hops [get_full_name $pin]
      continue
    }
    set cell [get_full_name [get_cells -of_objects $pin]]
    set name [get_property $pin lib_pin_name]
    if {$cell eq $previous} {
      set hops [lreplace $hops end end "$cell ($input to $name)"]
    } else {
      lappend hops [get_full_name $pin]
      set input $name
    }
    set previous $cell
  }
  join $hops " > "
}

set found 0
dict for {name gate} $gates {
  foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
    if {[get_property $pin is_clock]} continue
    set paths [find_timing_paths -from [get_ports $reset_port] -to $pin -unconstrained \
      -group_path_count $path_limit -endpoint_path_count $path_limit -unique_paths_to_endpoint]
    set count [llength $paths]
    set count_text [expr {$count >= $path_limit ? "at least $count paths" : $count == 1 ? "1 path" : "$count paths"}]
    puts "check_ring_reset: [get_full_name $pin]  $count_text from $reset_port"
    set index 0
    foreach path $paths {
      puts [format "  %3d  %s" [incr index] [path_text $path]]
    }
    incr found $count
  }
}

if {$found} {
  puts "RING RESET FAIL  $found [expr {$found == 1 ? "path" : "paths"}] from $reset_port to the enables of the live table's clock gate"
  exit 1
}
puts "RING RESET PASS  no path from $reset_port to the enables of the live table's clock gate"
