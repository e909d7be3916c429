# Setup slack at the slow corner by path group: every port group, and register paths grouped by
# the units they start and end in

proc give_up {message} {
  puts "timing_groups: $message"
  exit 1
}

foreach name {STAGE_DB CLOCK_TREE_BUILT SLOW_LIB_FILE SRAM_LIB_FILES GROUP_REPORT} {
  if {![info exists ::env($name)]} {
    give_up "set $name"
  }
}
set root [file normalize [file join [file dirname [info script]] ..]]
set sdc [expr {[info exists ::env(TIMING_SDC)] ? $::env(TIMING_SDC) : "$root/constraints/rmd_func.sdc"}]
set window [expr {[info exists ::env(SLACK_WINDOW)] ? $::env(SLACK_WINDOW) : 1.0}]

# Design
foreach file [concat [list $::env(SLOW_LIB_FILE)] $::env(SRAM_LIB_FILES)] {
  read_liberty $file
}
read_db $::env(STAGE_DB)
set clocks_built [expr {$::env(CLOCK_TREE_BUILT) ? 1 : 0}]
if {$clocks_built} {
  set ::clock_tree_built 1
}
read_sdc $sdc
if {$clocks_built} {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(SPEF_FILE)]} {
  read_spef $::env(SPEF_FILE)
  set wires "extracted ($::env(SPEF_FILE))"
} else {
  estimate_parasitics -placement
  set wires "placement estimates"
}

set out [open $::env(GROUP_REPORT) w]
puts $out "# $::env(STAGE_DB)"
puts $out "# [expr {$clocks_built ? {propagated clocks} : {ideal clocks}}], $wires, core period [get_property [get_clocks core_clk] period] ns"
puts $out [format "%-44s %9s %9s %8s" group worst_ns endpoints negative]

# Port groups
set port_groups {
  "src_* inputs"     {-from {src_valid src_sof src_qp[*] src_data[*]}}
  "src_ready output" {-to src_ready}
  "res_ready input"  {-from res_ready}
  "res_* outputs"    {-to {res_valid res_first res_last res_data[*]}}
  "ring inputs"      {-from {ring_in ring_shift ring_capture ring_update ring_rst_n}}
  "ring_out output"  {-to ring_out}
  "core_rst_n input" {-from core_rst_n}
  "scan inputs"      {-from {scan_en scan_in[*]}}
  "scan outputs"     {-to {scan_out[*]}}
}
set worst_paths {}
foreach {name selection} $port_groups {
  lassign $selection direction pattern
  set ports [get_ports $pattern]
  set paths [find_timing_paths -path_delay max $direction $ports -group_path_count 100000 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    give_up "no timed path for $name"
  }
  set worst 1e9
  set negative 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < 0} {
      incr negative
    }
    if {$slack < $worst} {
      set worst $slack
      set worst_path $path
    }
  }
  puts $out [format "%-44s %9.3f %9d %8d" $name $worst [llength $paths] $negative]
  lappend worst_paths $name $worst_path
}

# Register groups
# Endpoints within the window, each by its worst path, keyed by the units of start and end
proc unit_of {pin} {
  set name [get_full_name $pin]
  set parts [split $name .]
  if {[llength $parts] > 2 && [regexp {^(u_front|u_predictor)$} [lindex $parts 0]]} {
    regsub -all {\[[0-9]+\]} [join [lrange $parts 0 1] .] {} unit
    return $unit
  }
  if {[llength $parts] > 1} {
    regsub {\[.*$} [lindex $parts 0] {} unit
    return $unit
  }
  return port
}
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $window]
set groups [dict create]
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  if {[string first / [get_full_name $start]] < 0 || [string first / [get_full_name $end]] < 0} {
    continue
  }
  set key "[unit_of $start] -> [unit_of $end]"
  set slack [get_property $path slack]
  if {![dict exists $groups $key]} {
    dict set groups $key [list 1e9 0 0 {}]
  }
  lassign [dict get $groups $key] worst count negative example
  incr count
  if {$slack < 0} {
    incr negative
  }
  if {$slack < $worst} {
    set worst $slack
    set example $path
  }
  dict set groups $key [list $worst $count $negative $example]
}
set rows {}
dict for {key value} $groups {
  lappend rows [concat [list $key] $value]
}
puts $out ""
puts $out "# register paths with less than $window ns of slack"
foreach row [lsort -real -index 1 $rows] {
  lassign $row key worst count negative example
  puts $out [format "%-44s %9.3f %9d %8d" $key $worst $count $negative]
  lappend worst_paths $key $example
}
close $out

# Longest path of each group
set detail [open $::env(GROUP_REPORT).paths w]
foreach {name path} $worst_paths {
  puts $detail "## $name"
  close $detail
  with_output_to_variable text {report_checks -path_delay max -format full -fields {fanout cap slew} \
    -from [get_property $path startpoint] -to [get_property $path endpoint] -digits 3}
  set detail [open $::env(GROUP_REPORT).paths a]
  puts $detail $text
}
close $detail
puts "timing_groups: [dict size $groups] register groups and [expr {[llength $port_groups] / 2}] port groups in $::env(GROUP_REPORT)"
