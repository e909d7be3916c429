# Synthesis of the rough-mode-decision block
# Usage: gatesyn tools/synth.tcl DESIGN_JSON OUT_DIR, with libraries, SDC and threads in the environment

lassign $argv design_json out_dir
file mkdir $out_dir

# Top, sources and defines of the design description
# Only the top level of the file counts: the bench has files and defines of its own. gatesyn's Tcl
# has no JSON package and runs no other program, so the file is read token by token.
proc design_entry {tokens key} {
  set depth 0
  set count [llength $tokens]
  for {set index 0} {$index < $count} {incr index} {
    set token [lindex $tokens $index]
    if {$depth == 1 && $token eq "\"$key\"" && [lindex $tokens [expr {$index + 1}]] eq ":"} {
      set first [expr {$index + 2}]
      switch -- [lindex $tokens $first] {
        null { return {} }
        \{ - \[ {}
        default { return [list [lindex $tokens $first]] }
      }
      set level 0
      for {set last $first} {$last < $count} {incr last} {
        switch -- [lindex $tokens $last] {
          \{ - \[ { incr level }
          \} - \] { if {[incr level -1] == 0} break }
        }
      }
      return [lrange $tokens [expr {$first + 1}] [expr {$last - 1}]]
    }
    switch -- $token {
      \{ - \[ { incr depth }
      \} - \] { incr depth -1 }
    }
  }
  return {}
}

proc design_words {tokens} {
  set words {}
  foreach token $tokens {
    if {$token ni {: ,}} {
      lappend words [string trim $token \"]
    }
  }
  return $words
}

set channel [open $design_json]
set tokens [regexp -all -inline {"[^"]*"|[][{}:,]|[^][{}:,"\s]+} [read $channel]]
close $channel
set top [design_words [design_entry $tokens top]]
set sources [design_words [design_entry $tokens files]]
set define_options {}
foreach {name value} [design_words [design_entry $tokens defines]] {
  lappend define_options -define $name=$value
}
if {$top eq "" || [llength $sources] == 0} {
  error "$design_json gives no top or no files"
}

set_thread_count $env(NUM_CORES)

# Libraries
# The slow corner comes first, since the first library sets the units. The SRAM views are the
# run-time copies without the 0.04 ns slew limit on address and mask pins.
read_liberty $env(SLOW_LIB_FILE)
read_liberty {*}$env(SRAM_LIB_FILES)
read_lef -tech $env(TECH_LEF)
read_lef $env(SC_LEF) {*}$env(SRAM_LEF_FILES)

# Cells kept out of the netlist
set_dont_use $env(SYNTH_DONT_USE)

# Registers
# Registers stay as written, so that the sign-off RTL check can pair them by name, and no register
# may hold the complement of its source, which the equivalence checker would not follow.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates
# Register enables become gates with a test enable, so that scan shift clocks every flop once the
# layout flow ties the test enable to scan_mode.
set_clock_gating -cells $env(CLOCK_GATE_CELL)

# Sources and constraints
read_rtl -top $top {*}$define_options {*}$sources
read_sdc -read_dir [file dirname $env(SIGNOFF_SDC_HELPER)] $env(SDC_FILE)

# Stages and hints for eqcheck share one folder. They guide its search and leave the netlist as
# it is.
synthesize -stages $out_dir/hints

write_netlist -flat $out_dir/$top.v
write_hints $out_dir/hints
file copy -force $env(SDC_FILE) $out_dir/$top.sdc
report_cell_usage > $out_dir/cell_usage.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 10 > $out_dir/timing.txt
report_results > $out_dir/results.txt
