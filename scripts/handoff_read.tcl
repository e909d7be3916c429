# Hand-off views read as a chip will read them, for one grade at one corner: the netlist with its SPEF and the grade's SDC of a mode, or the LEF with the Liberty model and the grade's model SDC
#
# The netlist, LEF, Liberty models and SPEF serve every grade; the SDCs are the grade's
# (READ_GRADE_MODE.sdc for the netlist, READ_GRADE_func_CORNER.sdc for the model). The model's
# slacks are compared with those of the netlist's functional read of the same grade and corner,
# which must be made first into the same folder.

set views $::env(HANDOFF_DIR)
set grade $::env(READ_GRADE)
set corner $::env(READ_CORNER)
set kind $::env(READ_KIND)
set slack_file $::env(READ_SLACKS)

proc give_up {message} {
  puts "handoff_read: $message"
  puts "HANDOFF READ FAIL"
  exit 1
}

# Every read must find its file and finish without a warning, so that a name in the SDC or the
# SPEF that matches nothing stops the read
proc read_view {command path {quiet 0}} {
  if {![file readable $path]} {
    give_up "missing $path"
  }
  if {[catch {with_output_to_variable log {uplevel #0 [list {*}$command $path]}} message]} {
    give_up "$command $path: $message"
  }
  puts -nonewline $log
  if {!$quiet && [regexp -line {^.*(WARNING|ERROR).*$} $log line]} {
    give_up "$command $path: $line"
  }
  puts "read $path"
}

# Kit views: the cells' Liberty serves the netlist, and the SDC's driving cell in both sessions
set cell_lib $::env(CORNER_LIB_DIR)/sky130_fd_sc_hd__$corner.lib
read_view read_lef $::env(TECH_LEF)

if {$kind eq "netlist"} {
  read_view read_liberty $cell_lib 1
  read_view read_lef $::env(SC_LEF) 1
  foreach path $::env(SRAM_LEF_FILES) {
    read_view read_lef $path 1
  }
  foreach path $::env(SRAM_LIB_FILES) {
    read_view read_liberty $path 1
  }
  read_view read_verilog $views/rmd.v
  link_design rmd
  read_view read_spef $views/rmd_$corner.spef

  # Outputs that drive nothing (unused carries, SRAM read ports, spare ties) have no parasitics and
  # need none. Every driver with a load must be annotated.
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set unannotated {}
  foreach name [split $annotation "\n"] {
    set name [string trim $name]
    if {$name eq "" || [string match "Found*" $name]} continue
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        || [llength [get_ports -quiet -of_objects $net]]} {
      lappend unannotated $name
    }
  }
  if {[llength $unannotated]} {
    give_up "rmd_$corner.spef leaves [llength $unannotated] loaded drivers out, such as [lindex $unannotated 0]"
  }
  read_view read_sdc $views/${grade}_$::env(READ_MODE).sdc
} elseif {$kind eq "model"} {
  read_view read_lef $views/rmd.lef
  read_view read_liberty $views/rmd_$corner.lib

  # The LEF and the model must name the same signal pins
  set master [[ord::get_db] findMaster rmd]
  if {$master eq "NULL"} {
    give_up "$views/rmd.lef has no macro rmd"
  }
  set lef_pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend lef_pins [$mterm getName]
    }
  }
  set model_pins [lmap port [get_lib_pins */rmd/*] {get_name $port}]
  set lef_only [lmap pin $lef_pins {expr {$pin in $model_pins ? [continue] : $pin}}]
  set model_only [lmap pin $model_pins {expr {$pin in $lef_pins ? [continue] : $pin}}]
  if {[llength $lef_only] || [llength $model_only]} {
    give_up "pins in the LEF alone: [lrange $lef_only 0 9], in the model alone: [lrange $model_only 0 9]"
  }

  # A top of one instance, its ports named as the block's pins
  set def_file [file rootname $slack_file].def
  set channel [open $def_file w]
  puts $channel "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN rmd_top ;"
  puts $channel "UNITS DISTANCE MICRONS [[ord::get_db] getDbuPerMicron] ;"
  puts $channel "DIEAREA ( 0 0 ) ( [$master getWidth] [$master getHeight] ) ;"
  puts $channel "COMPONENTS 1 ;\n- u_rmd rmd + PLACED ( 0 0 ) N ;\nEND COMPONENTS"
  puts $channel "PINS [llength $lef_pins] ;"
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    puts $channel "- [$mterm getName] + NET [$mterm getName] + DIRECTION [$mterm getIoType] ;"
  }
  puts $channel "END PINS\nNETS [llength $lef_pins] ;"
  foreach pin $lef_pins {
    puts $channel "- $pin ( PIN $pin ) ( u_rmd $pin ) ;"
  }
  puts $channel "END NETS\nEND DESIGN"
  close $channel
  read_view read_def $def_file
  read_view read_liberty $cell_lib 1
  read_view read_sdc $views/${grade}_func_$corner.sdc
} else {
  give_up "READ_KIND is netlist or model, not $kind"
}

# Worst slack through each signal port
proc slack_text {port side} {
  set slack [get_property $port slack_$side]
  if {[string is double -strict $slack] && abs($slack) < 1e6} {
    return [format %.3f $slack]
  }
  return none
}

set lines {}
foreach port [all_inputs -no_clocks] {
  lappend lines "[get_full_name $port] in [slack_text $port max] [slack_text $port min]"
}
foreach port [all_outputs] {
  lappend lines "[get_full_name $port] out [slack_text $port max] [slack_text $port min]"
}
set channel [open $slack_file w]
puts $channel [join [lsort $lines] "\n"]
close $channel
puts "wrote [llength $lines] ports to $slack_file"

# Model against the netlist, by port group
if {$kind ne "model"} {
  puts "HANDOFF READ PASS"
  exit 0
}
set flat_file [file dirname $slack_file]/netlist_func_$corner.slacks
if {![file readable $flat_file]} {
  give_up "missing $flat_file: read the netlist at $corner first"
}
set channel [open $flat_file]
foreach line [split [string trim [read $channel]] "\n"] {
  lassign $line port direction setup hold
  set flat($port) [list $direction $setup $hold]
}
close $channel

# A port whose model slack is off the netlist's by more than the limit, or that has a path on
# one side alone, gets a row of its own, so that the group rows show how the rest agree
set limit 0.2
if {[info exists ::env(READ_LIMIT_NS)]} {
  set limit $::env(READ_LIMIT_NS)
}

set unmatched {}
set groups [dict create]
foreach line $lines {
  lassign $line port direction setup hold
  if {![info exists flat($port)]} {
    lappend unmatched $port
    continue
  }
  set group [regsub {_.*} $port {_*}]
  foreach model_slack [list $setup $hold] flat_slack [lrange $flat($port) 1 2] {
    if {($model_slack eq "none") != ($flat_slack eq "none")
        || ($model_slack ne "none" && abs($model_slack - $flat_slack) > $limit)} {
      set group $port
    }
  }
  foreach check {setup hold} model_slack [list $setup $hold] flat_slack [lrange $flat($port) 1 2] {
    set key [list $group $direction $check]
    if {![dict exists $groups $key]} {
      dict set groups $key {none none 0}
    }
    lassign [dict get $groups $key] worst_flat worst_model largest
    if {$flat_slack ne "none" && ($worst_flat eq "none" || $flat_slack < $worst_flat)} {
      set worst_flat $flat_slack
    }
    if {$model_slack ne "none" && ($worst_model eq "none" || $model_slack < $worst_model)} {
      set worst_model $model_slack
    }
    if {$flat_slack ne "none" && $model_slack ne "none"
        && abs($model_slack - $flat_slack) > abs($largest)} {
      set largest [expr {$model_slack - $flat_slack}]
    }
    dict set groups $key [list $worst_flat $worst_model $largest]
  }
}
if {[array size flat] != [llength $lines]} {
  lappend unmatched "[expr {[array size flat] - [llength $lines]}] ports more in the netlist"
}
if {[llength $unmatched]} {
  give_up "the model and the netlist have different ports: [lrange $unmatched 0 9]"
}

set rows {}
set keys [lsort [dict keys $groups]]
set ordered [concat [lsearch -all -inline -index 0 -glob $keys {*\*}] \
  [lsearch -all -inline -not -index 0 -glob $keys {*\*}]]
foreach key $ordered {
  lassign $key group direction check
  lassign [dict get $groups $key] worst_flat worst_model largest
  if {$worst_flat eq "none" && $worst_model eq "none"} continue
  set worst_difference "-"
  if {$worst_flat ne "none" && $worst_model ne "none"} {
    set worst_difference [format %+.3f [expr {$worst_model - $worst_flat}]]
  }
  lappend rows [format "%-6s %-14s %-14s %-4s %-6s %8s %8s %9s %9s" $grade $corner $group $direction $check \
    $worst_flat $worst_model $worst_difference [format %+.3f $largest]]
}
set table_file [file dirname $slack_file]/compare_$corner.txt
set channel [open $table_file w]
puts $channel [join $rows "\n"]
close $channel
puts [join $rows "\n"]

# A port whose slack the model reads higher than the netlist does is a hand-off defect, since the
# chip would spend slack that the block does not have
set optimism_limit 0.01
if {[info exists ::env(READ_OPTIMISM_NS)]} {
  set optimism_limit $::env(READ_OPTIMISM_NS)
}
set optimistic {}
foreach line $lines {
  lassign $line port direction setup hold
  foreach check {setup hold} model_slack [list $setup $hold] flat_slack [lrange $flat($port) 1 2] {
    if {$model_slack ne "none" && $flat_slack ne "none"
        && $model_slack - $flat_slack > $optimism_limit + 1e-9} {
      lappend optimistic "$port $check [format %+.3f [expr {$model_slack - $flat_slack}]]"
    }
  }
}
if {[llength $optimistic]} {
  give_up "[llength $optimistic] port checks read more than $optimism_limit ns better in the model: [join [lrange $optimistic 0 9] {, }]"
}
puts "HANDOFF READ PASS"
exit 0
