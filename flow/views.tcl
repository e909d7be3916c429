# Hand-off views of the final database: abstract, netlist, and parasitics and a timing model for one corner

read_db $::env(FINAL_DB)
set out $::env(VIEWS_OUT)
set corner $::env(VIEW_CORNER)
file mkdir $out

# Abstract and netlist (once, with the slow corner)
if {$corner eq "ss_100C_1v60"} {
  write_abstract_lef -bloat_occupied_layers $out/rmd.lef
  write_verilog $out/rmd.v

  # Reserved met4 tracks in the abstract
  # The abstract obstructs all of met4. Each reserved track is opened again outside the macros,
  # one spacing wider than a wire on each side, so that the chip can route its own wires there.
  set block [ord::get_db_block]
  set met4 [[ord::get_db_tech] findLayer met4]
  set dbu [$block getDbUnitsPerMicron]
  set half [expr {[$met4 getWidth] / 2 + [$met4 getSpacing]}]
  set origin [expr {round(0.46 * $dbu)}]
  set pitch [expr {round(4.6 * $dbu)}]
  set spans [dict create]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$box getTechLayer] ne $met4 || ($x - $origin) % $pitch != 0} continue
    dict lappend spans $x [list [$box yMin] [$box yMax]]
  }
  if {![dict size $spans]} {
    error "no reserved met4 track in the database"
  }
  set die [$block getDieArea]
  set rects {}
  set left [$die xMin]
  foreach x [lsort -integer [dict keys $spans]] {
    lappend rects [list $left [$die yMin] [expr {$x - $half}] [$die yMax]]
    set bottom [$die yMin]
    foreach span [lsort -integer -index 0 [dict get $spans $x]] {
      if {[lindex $span 0] > $bottom} {
        lappend rects [list [expr {$x - $half}] $bottom [expr {$x + $half}] [lindex $span 0]]
      }
      set bottom [lindex $span 1]
    }
    if {$bottom < [$die yMax]} {
      lappend rects [list [expr {$x - $half}] $bottom [expr {$x + $half}] [$die yMax]]
    }
    set left [expr {$x + $half}]
  }
  lappend rects [list $left [$die yMin] [$die xMax] [$die yMax]]
  set lines {}
  foreach rect $rects {
    lappend lines "     RECT  [join [lmap value $rect {format %.3f [expr {double($value) / $dbu}]}]] ;"
  }
  set stream [open $out/rmd.lef]
  set lef [read $stream]
  close $stream
  if {![regsub {(\n    LAYER met4 ;\n)     RECT [^\n]*\n} $lef "\\1[join $lines \n]\n" lef]} {
    error "no met4 obstruction in the abstract"
  }
  set stream [open $out/rmd.lef w]
  puts -nonewline $stream $lef
  close $stream
  puts "Abstract: met4 obstruction in [llength $rects] rectangles around [dict size $spans] reserved tracks."
}

# Parasitics with the kit's rules for this corner
read_liberty $::env(VIEW_LIB)
foreach lib $::env(SRAM_LIB_FILES) {
  read_liberty $lib
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEW_RC_RULES)
write_spef $out/rmd_$corner.spef
read_spef $out/rmd_$corner.spef

# The model is written from an SDC without the driving cells, which would
# otherwise count the slow library's port driver into every arc. The SDC reads the core period
# from CORE_PERIOD, which the Makefile sets to the grade that the one model is written for (its
# slew limit is the model's max_transition); the bounds below do not depend on the period.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
write_timing_model -library_name rmd_$corner $out/rmd_$corner.lib

# Latency-free bounds as the model reads them
# A bound set with -ignore_clock_latency runs from the port to the register pin on the netlist,
# whatever the clock tree in between. The model has folded its own tree into its checks and
# clock-to-output arcs, so there such a bound would credit an input with the capture register's
# clock arrival, and charge an output with the launch register's. A bound that ends on a pin with
# no check (an input that case analysis deselects) has no arc in the model at all. For each port
# of each bound we write how much higher the model's arcs read its slack than the netlist, and
# flow/handoff_sdc.tcl takes that off the bound in the model SDC. The port drivers come back
# first, since the tree's delay follows the slew at the clock pin.
read_sdc $::env(VIEW_DRIVE_SDC)

proc is_clock {object} {
  expr {$object in [all_clocks]}
}

# Ports of a bound's side, or "-" where that side names anything else
proc port_names {objects} {
  set names {}
  foreach object $objects {
    if {[is_clock $object]} continue
    set name [get_full_name $object]
    if {[llength [get_ports -quiet $name]] != 1} {
      return -
    }
    lappend names $name
  }
  return $names
}

proc clock_text {objects} {
  set names [lmap object $objects {expr {[is_clock $object] ? [get_name $object] : [continue]}}]
  if {![llength $names] || [llength $names] != [llength $objects]} {
    return ""
  }
  return "\[get_clocks {$names}\]"
}

# Rising edge of a clock at the block's clock pin, behind the driver, as its net's pins see it.
# The registers on these bounds all sample on the rising edge.
proc clock_pin_arrival {clock side} {
  set arrivals {}
  foreach port [get_property $clock sources] {
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port]] {
      lappend arrivals [get_property $pin arrival_${side}_rise]
    }
  }
  if {![llength $arrivals]} {
    error "no pin on the net of clock [get_name $clock]"
  }
  return [tcl::mathfunc::min {*}$arrivals]
}

proc tree_delay {pin clock side} {
  expr {[get_property $pin arrival_${side}_rise] - [clock_pin_arrival $clock $side]}
}

proc register_clock_pin {pin} {
  foreach candidate [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $candidate is_register_clock]} {
      return $candidate
    }
  }
  error "[get_full_name $pin] starts a clocked path but its cell has no clock pin"
}

proc keep_bound {args} {
  set ::bound $args
}

set stream [open $::env(VIEW_SDC)]
set sdc_lines [split [read $stream] "\n"]
close $stream
set rows {}
foreach line $sdc_lines {
  if {![regexp {^set_max_delay\s.*-ignore_clock_latency} $line]} continue
  uplevel #0 [regsub {^set_max_delay} $line keep_bound]
  set value ""
  set from {}
  set to {}
  set words $::bound
  while {[llength $words]} {
    set words [lassign $words word]
    switch -- $word {
      -ignore_clock_latency {}
      -from { set words [lassign $words from] }
      -to { set words [lassign $words to] }
      default {
        if {$value ne "" || ![string is double -strict $word]} {
          error "$line: extend flow/views.tcl for $word"
        }
        set value $word
      }
    }
  }

  # One row per port of the bound, with the other side kept as clocks
  set from_ports [port_names $from]
  set to_ports [port_names $to]
  if {$from_ports eq "-" || $to_ports eq "-"} continue
  if {[llength $from_ports]} {
    set side from
    set names $from_ports
    set other $to
  } else {
    set side to
    set names $to_ports
    set other $from
  }
  if {![llength $names]} continue
  set other_text [clock_text $other]
  if {[llength $other] && $other_text eq ""} continue

  foreach name $names {
    set port [get_ports $name]
    set port_text "\[get_ports {$name}\]"
    if {$side eq "from"} {
      set limits [list -from $port]
      set template "set_max_delay %s -ignore_clock_latency -from $port_text"
      if {[llength $to]} {
        lappend limits -to $to
        append template " -to $other_text"
      }
    } else {
      set limits [list -to $port]
      set template "set_max_delay %s -ignore_clock_latency"
      if {[llength $from]} {
        set limits [list -from $from -to $port]
        append template " -from $other_text"
      }
      append template " -to $port_text"
    }
    set paths [find_timing_paths {*}$limits -path_delay max -group_path_count 1000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    set netlist_slack ""
    set model_slack ""
    foreach path $paths {
      set slack [get_property $path slack]
      set seen ""
      if {$side eq "from"} {
        set clock_pin [get_property $path endpoint_clock_pin]
        if {$clock_pin ne ""} {
          set seen [expr {$slack + [tree_delay $clock_pin [get_property $path endpoint_clock] min]}]
        } elseif {[get_property [get_property $path endpoint] is_port]} {
          set seen $slack
        }
      } else {
        set start [get_property $path startpoint]
        if {[get_property $start is_port]} {
          set seen $slack
        } elseif {[get_property $path startpoint_clock] ne ""} {
          set clock_pin [register_clock_pin $start]
          set seen [expr {$slack - [tree_delay $clock_pin [get_property $path startpoint_clock] max]}]
        }
      }
      if {$netlist_slack eq "" || $slack < $netlist_slack} {
        set netlist_slack $slack
      }
      if {$seen ne "" && ($model_slack eq "" || $seen < $model_slack)} {
        set model_slack $seen
      }
    }
    set excess 0.0
    if {$netlist_slack ne "" && $model_slack eq ""} {
      puts "Bound from $line: $name ends only on pins without a check, which the model lacks."
    } elseif {$netlist_slack ne ""} {
      set excess [expr {$model_slack - $netlist_slack}]
    }
    lappend rows [list $line $side $name $value $excess $template]
  }
}
set stream [open $::env(VIEW_BOUNDS) w]
puts $stream [join $rows "\n"]
close $stream
puts "Bounds: [llength $rows] ports resolved into $::env(VIEW_BOUNDS)."
