# Clock insertion delay and SRAM paths of the routed block at one corner

proc give_up {message} {
  puts "timing_corner: $message"
  exit 1
}

foreach name {ROUTED_DESIGN CORNER_LIB SPEF_FILE CORNER_REPORT} {
  if {![info exists ::env($name)]} {
    give_up "set $name"
  }
}
set sram_libs [expr {[info exists ::env(SRAM_LIB_FILES)] ? $::env(SRAM_LIB_FILES) : {}}]
if {[llength $sram_libs] == 0} {
  give_up "set SRAM_LIB_FILES to the SRAMs' Liberty files"
}
set root [file normalize [file join [file dirname [info script]] ..]]
set sdc [expr {[info exists ::env(TIMING_SDC)] ? $::env(TIMING_SDC) : "$root/constraints/rmd_func.sdc"}]

# One corner per session, so that no figure takes another corner's delays
foreach file [concat [list $::env(CORNER_LIB)] $sram_libs] {
  if {[catch {read_liberty $file} message]} {
    give_up "cannot read $file: $message"
  }
}
if {[catch {read_db $::env(ROUTED_DESIGN)} message]} {
  give_up "cannot read $::env(ROUTED_DESIGN): $message"
}
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  give_up "cannot read $sdc: $message"
}
set_propagated_clock [all_clocks]
if {[catch {read_spef $::env(SPEF_FILE)} message]} {
  give_up "cannot read $::env(SPEF_FILE): $message"
}

set srams [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"]
if {[llength $srams] == 0} {
  give_up "no SRAM instances in $::env(ROUTED_DESIGN)"
}
set report [open $::env(CORNER_REPORT) w]
set masters [dict create]
foreach sram $srams {
  dict incr masters [get_property $sram ref_name]
}
dict for {master count} $masters {
  puts $report "sram $master $count"
}

# SRAM paths, with the constraints' derates
proc worst_paths {kind args} {
  set paths [find_timing_paths {*}$args -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  puts $::report [format "paths %s %d %s" $kind [llength $paths] [expr {$worst eq "" ? "none" : [format %.3f $worst]}]]
}

worst_paths into_setup -to $srams -path_delay max
worst_paths into_hold -to $srams -path_delay min
worst_paths from_setup -from $srams -path_delay max
worst_paths from_hold -from $srams -path_delay min

# Ports with a path through an SRAM, which the block's Liberty model carries in its arcs
set sram_ports {}
foreach {direction args} [list output [list -from $srams -to [all_outputs]] input [list -from [all_inputs] -to $srams]] {
  foreach path [find_timing_paths {*}$args -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [expr {$direction eq "output" ? [get_property $path endpoint] : [get_property $path startpoint]}]
    dict set sram_ports [get_full_name $pin] $direction
  }
}
dict for {port direction} $sram_ports {
  puts $report "port $port $direction"
}

# Clock arrival at the sinks, without derates
unset_timing_derate
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals [dict create registers {} srams {}]
  foreach pin [all_registers -clock $name -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [$inst getMaster]
    if {[$master findMTerm GCLK] ne "NULL"} continue
    set group [expr {[$master isBlock] ? "srams" : "registers"}]
    dict lappend arrivals $group [get_property $pin arrival_max_rise]
  }
  dict for {group values} $arrivals {
    if {[llength $values] == 0} continue
    set sorted [lsort -real $values]
    puts $report [format "clock %s %s %d %.4f %.4f" $name $group [llength $values] [lindex $sorted 0] [lindex $sorted end]]
  }
  if {[llength [dict get $arrivals registers]] == 0} {
    give_up "$name reaches no register"
  }
}
close $report
puts "timing_corner: [file tail $::env(SPEF_FILE)] done"
exit 0
