# Every cell of the clock networks of a routed design, level by level from the clock ports

set root [file normalize [file join [file dirname [info script]] ..]]

proc give_up {message} {
  puts "FAIL  $message"
  puts "clock_levels: cannot run"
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

proc plain {name} {
  string map {\\ {}} $name
}

foreach name {ROUTED_DESIGN SPEF_FILE CLOCK_DUMP} {
  if {![info exists ::env($name)]} {
    give_up "set $name"
  }
}
if {![info exists ::env(PDK_ROOT)] && ![info exists ::env(TYPICAL_LIB)]} {
  give_up "set PDK_ROOT or TYPICAL_LIB"
}

# Libraries at the typical corner
set lib_dir [env_or PDK_ROOT ""]/sky130A/libs.ref/sky130_fd_sc_hd/lib
foreach lib [concat [list [env_or TYPICAL_LIB $lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib]] \
               [env_or SRAM_LIB_FILES {}]] {
  read_checked read_liberty $lib
}

# Routed design
set design $::env(ROUTED_DESIGN)
if {[regexp {\.def(\.gz)?$} $design]} {
  foreach name {TECH_LEF SC_LEF} {
    if {![info exists ::env($name)]} {
      give_up "reading a DEF needs $name"
    }
    read_checked read_lef $::env($name)
  }
  foreach lef [env_or ADDITIONAL_LEFS {}] {
    read_checked read_lef $lef
  }
  read_checked read_def $design
} else {
  read_checked read_db $design
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Parasitics and constraints
# The SPEF goes in ahead of the SDC, whose port budgets ask for clock arrivals.
read_checked read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_checked read_sdc [env_or CHECK_SDC $root/constraints/rmd_func.sdc]
set_propagated_clock [all_clocks]

set out [open $::env(CLOCK_DUMP) w]
puts $out [join [list design [file normalize $design] [file normalize $::env(SPEF_FILE)]] \t]

# Register clock pins of the design
# Clock gates are no registers to the timer, and they are counted as gates below.
set registers [dict create]
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set kind [expr {[[[sta::sta_to_db_inst $cell] getMaster] isBlock] ? "sram" : "flop"}]
  dict set registers [plain [get_full_name $pin]] $kind
  puts $out [join [list register [plain [get_full_name $pin]] $kind [get_property $cell ref_name]] \t]
}

proc net_row {net driver} {
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? "-" : [format %.3f [expr {[$wire getLength] / double($::dbu)}]]}]
  set timing_net [sta::db_to_sta_net $net]
  list net [plain [$net getName]] $driver $length \
    [format %.6f [get_property $timing_net pin_capacitance]] [format %.6f [get_property $timing_net wire_capacitance]]
}

proc load_capacitance {iterm} {
  set port [get_property [sta::db_to_sta_pin $iterm] liberty_port]
  if {$port eq "NULL" || $port eq ""} {
    give_up "no Liberty pin for [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
  }
  format %.6f [get_property $port capacitance]
}

# Walk from each clock port
# Buffers and inverters pass the clock on, and clock gates pass it from CLK to GCLK. Every other
# load is written as a sink of its kind, so that nothing on a clock net goes uncounted.
set visited [dict create]
set reached [dict create]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach source [get_property $clock sources] {
    set port [plain [get_full_name $source]]
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      give_up "clock $clock_name has no port net at $port"
    }
    puts $out [join [list clock $clock_name $port [get_property $clock period]] \t]
    set pending [list [list [$bterm getNet] port:$port -1]]
    while {[llength $pending]} {
      set pending [lassign $pending item]
      lassign $item net driver level
      set net_name [plain [$net getName]]
      if {[dict exists $visited $net_name]} {
        puts $out [join [list revisit $clock_name $net_name $driver [dict get $visited $net_name]] \t]
        continue
      }
      dict set visited $net_name $clock_name
      puts $out [join [net_row $net $driver] \t]

      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set inst_name [plain [$inst getName]]
        set pin_name [[$iterm getMTerm] getName]
        set pin $inst_name/$pin_name
        set master [[$inst getMaster] getName]
        if {[dict exists $registers $pin]} {
          puts $out [join [list sink $clock_name $net_name $pin [dict get $registers $pin] $master [load_capacitance $iterm]] \t]
          continue
        }
        if {[[$inst getMaster] isBlock]} {
          puts $out [join [list sink $clock_name $net_name $pin other $master [load_capacitance $iterm]] \t]
          continue
        }
        set cell [sta::db_to_sta_inst $inst]
        if {[get_property $cell is_clock_gate]} {
          set kind [expr {$pin_name eq "CLK" ? "gate" : "other"}]
        } elseif {[get_property $cell is_inverter]} {
          set kind inverter
        } elseif {[get_property $cell is_buffer]} {
          set kind buffer
        } else {
          set kind other
        }
        if {$kind in {gate other}} {
          puts $out [join [list sink $clock_name $net_name $pin $kind $master [load_capacitance $iterm]] \t]
        }
        if {$kind eq "other"} continue

        set outputs [lmap output [$inst getITerms] {
          expr {[$output isOutputSignal] && [$output getNet] ne "NULL" ? [$output getNet] : [continue]}
        }]
        set output_name [expr {[llength $outputs] ? [plain [[lindex $outputs 0] getName]] : "-"}]
        set area [format %.4f [get_property $cell area]]
        puts $out [join [list cell $clock_name [expr {$level + 1}] $inst_name $master $kind $net_name $driver $output_name $area \
          [load_capacitance $iterm]] \t]
        dict incr reached $inst_name
        foreach output $outputs {
          lappend pending [list $output $inst_name [expr {$level + 1}]]
        }
      }
    }
  }
}
close $out
puts "clock_levels: [dict size $visited] clock nets, [dict size $reached] clock cells, [dict size $registers] register clock pins in the design"
