# Nets into SRAM inputs kept short on met4
# An SRAM input has a gate area of 0.06 um2 (the run-time LEF), and met4 is 0.845 um thick, so
# the side-area ratio of 400 allows about 14 um of met4 on such a net. The diode beside each
# SRAM input raises that limit only where the checker finds the diode on the same node as the
# met4, which the sign-off did not for a net that reached a met4 pin over met3 from a met4 run
# elsewhere. Nets with more than 10 um of met4 are routed again on met1 to met3, which their
# pins on met4 still reach by via. Nets with a fixed stub into their pin keep their wiring.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set met4_limit_um 10.0

proc met4_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  set length 0
  while {[$shapes next $shape]} {
    if {[$shape isVia] || [[$shape getTechLayer] getName] ne "met4"} continue
    incr length [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
  }
  expr {$length / double($::dbu)}
}

# macro_access.tcl marks the nets that it gave a fixed stub
proc has_stub {net} {
  expr {[odb::dbBoolProperty_find $net sram_stub] ne "NULL"}
}

proc sram_input_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock] && [$iterm isInputSignal]} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}

# Nets over the limit
set long {}
set kept {}
foreach net [sram_input_nets] {
  set length [met4_length $net]
  if {$length <= $met4_limit_um} continue
  if {[has_stub $net]} {
    lappend kept [format "%s %.1f um" [$net getName] $length]
  } else {
    lappend long $net
    utl::info FLW 951 [format "%s has %.1f um of met4 into an SRAM input." [$net getName] $length]
  }
}
utl::info FLW 952 "[llength $long] nets into SRAM inputs route again without met4, [llength $kept] with a fixed stub keep theirs."

# Reroute on met1 to met3
if {[llength $long]} {
  set fill_cells {}
  if {[info exists ::env(FILL_CELLS)]} {
    set fill_cells $::env(FILL_CELLS)
    remove_fillers
  }
  global_route -start_incremental
  foreach net $long {
    odb::dbWire_destroy [$net getWire]
    set_net_routing -layers met1-met3 [$net getName]
  }
  global_route -end_incremental
  set drc_report $::env(REPORTS_DIR)/5_6_sram_met4_drc.rpt
  set route_args [list -output_drc $drc_report -droute_end_iter 64 -verbose 1]
  detailed_route {*}$route_args
  set antenna_rounds 0
  while {[check_antennas] && $antenna_rounds < 5} {
    repair_antennas
    detailed_route {*}$route_args
    incr antenna_rounds
  }
  if {[llength $fill_cells]} {
    filler_placement $fill_cells
  }
  global_connect
}

# What is left
set left {}
foreach net $long {
  set length [met4_length $net]
  if {$length > $met4_limit_um} {
    lappend left [format "%s %.1f um" [$net getName] $length]
  }
}
if {[llength $left]} {
  utl::warn FLW 953 "Nets into SRAM inputs still over $met4_limit_um um of met4: [join $left {, }]."
} else {
  utl::info FLW 954 "No rerouted net into an SRAM input has more than $met4_limit_um um of met4."
}
check_antennas -report_file $::env(REPORTS_DIR)/5_6_sram_met4_antennas.log
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
