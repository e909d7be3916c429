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
# otherwise count the slow library's port driver into every arc
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
write_timing_model -library_name rmd_$corner $out/rmd_$corner.lib
