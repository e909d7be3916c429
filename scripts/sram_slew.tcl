# Worst slew at the SRAM input pins of a routed design at the slow and fast corners

set root [file normalize [file join [file dirname [info script]] ..]]
set corner_names [dict create slow ss_100C_1v60 fast ff_n40C_1v95]
set pin_groups [dict create address {addr0 addr1} mask {wmask0} data {din0} clock {clk0 clk1}]

proc give_up {message} {
  puts "FAIL  $message"
  puts "sram_slew: cannot run"
  exit 1
}

# Each corner in a session of its own
# The script starts itself once per corner with SLEW_CORNER set, so that no corner's parasitics
# or Liberty reach the other's figures. Each session prints one row per group.
if {![info exists ::env(SLEW_CORNER)]} {
  set rows {}
  dict for {corner name} $corner_names {
    set ::env(SLEW_CORNER) $corner
    if {[catch {exec [info nameofexecutable] -exit -no_init -no_splash [info script] 2>@1} output]} {
      puts $output
      give_up "the $corner corner's session failed"
    }
    set found {}
    foreach line [split $output \n] {
      if {[string match "row *" $line]} {
        lappend rows [list $name {*}[lrange $line 1 end]]
        lappend found [lindex $line 1]
      } else {
        puts $line
      }
    }
    if {[lsort $found] ne [lsort [dict keys $pin_groups]]} {
      give_up "the $corner corner gave the groups {$found}"
    }
  }

  puts ""
  puts [format "%-14s %-8s %5s %9s %9s  %s" corner group pins "rise ns" "fall ns" "worst pin"]
  foreach row $rows {
    puts [format "%-14s %-8s %5d %9.3f %9.3f  %s" {*}$row]
  }
  puts "sram_slew: [llength $rows] rows"
  exit 0
}

proc input_file {variable {default ""}} {
  if {[info exists ::env($variable)]} {
    set file $::env($variable)
  } elseif {$default ne ""} {
    set file $default
  } else {
    give_up "$variable is not set"
  }
  return [check_file $file]
}

proc check_file {file} {
  if {![file isfile $file] || ![file readable $file]} {
    give_up "cannot read $file"
  }
  if {[file size $file] == 0} {
    give_up "$file is empty"
  }
  return $file
}

# One corner's session
set corner $::env(SLEW_CORNER)
if {![dict exists $corner_names $corner]} {
  give_up "SLEW_CORNER is slow or fast, not '$corner'"
}
if {![info exists ::env(PDK_ROOT)]} {
  give_up "PDK_ROOT is not set"
}
set prefix [string toupper $corner]
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set cell_lib [input_file ${prefix}_LIB $lib_dir/sky130_fd_sc_hd__[dict get $corner_names $corner].lib]
set spef [input_file ${prefix}_SPEF]
set design [input_file ROUTED_DESIGN]
set sdc [input_file CHECK_SDC $root/constraints/rmd_func.sdc]
if {![info exists ::env(SRAM_LIB_FILES)] || ![llength $::env(SRAM_LIB_FILES)]} {
  give_up "SRAM_LIB_FILES is not set"
}

# Libraries and design
foreach lib [list $cell_lib {*}$::env(SRAM_LIB_FILES)] {
  if {[catch {read_liberty [check_file $lib]} message]} {
    give_up "cannot read $lib: $message"
  }
}
if {[catch {read_db $design} message]} {
  give_up "cannot read $design: $message"
}

# Parasitics, then the constraints as after the tree
if {[catch {read_spef $spef} message]} {
  give_up "cannot read $spef: $message"
}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated [lmap line [split $annotation "\n"] {string trim $line}]
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  give_up "cannot read $sdc: $message"
}
puts "$corner: [file tail $cell_lib], $spef"

# Slews by group
set srams [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"]
if {![llength $srams]} {
  give_up "no SRAM in $design"
}
set worst [dict create]
foreach group [dict keys $pin_groups] {
  dict set worst $group [list 0 0.0 0.0 "" -1.0]
}
foreach sram $srams {
  foreach pin [get_pins -of_objects $sram] {
    set port [regsub {\[\d+\]$} [get_name $pin] ""]
    set group ""
    dict for {name ports} $pin_groups {
      if {$port in $ports} {
        set group $name
      }
    }
    if {$group eq "" || [get_property $pin direction] ne "input"} continue

    # A net that the SPEF leaves out would be timed without its wire
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      give_up "[get_full_name $pin] is not connected"
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      if {[get_full_name $driver] in $unannotated} {
        give_up "$spef has no parasitics for the net of [get_full_name $pin]"
      }
    }

    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
      give_up "no slew at [get_full_name $pin]"
    }
    lassign [dict get $worst $group] count worst_rise worst_fall worst_pin worst_slew
    incr count
    set worst_rise [expr {max($worst_rise, $rise)}]
    set worst_fall [expr {max($worst_fall, $fall)}]
    if {max($rise, $fall) > $worst_slew} {
      set worst_pin [get_full_name $pin]
      set worst_slew [expr {max($rise, $fall)}]
    }
    dict set worst $group [list $count $worst_rise $worst_fall $worst_pin $worst_slew]
  }
}

dict for {group figures} $worst {
  lassign $figures count worst_rise worst_fall worst_pin
  if {$count == 0} {
    give_up "no $group pin on the [llength $srams] SRAMs"
  }
  puts [list row $group $count $worst_rise $worst_fall $worst_pin]
}
exit 0
