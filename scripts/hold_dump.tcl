# Hold slack of every endpoint at the fast corner, and the loads behind each hold buffer

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(STAGE_DB)
read_sdc $::env(STAGE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics: placement, global_routing or the fast corner's SPEF
set parasitics $::env(HOLD_PARASITICS)
if {$parasitics in {placement global_routing}} {
  estimate_parasitics -$parasitics
} else {
  read_spef -corner fast $parasitics
}

set out [open $::env(HOLD_DUMP) w]
foreach end [sta::find_timing_paths -path_delay min -corner fast -group_path_count 100000000 -endpoint_path_count 1] {
  set clock [get_property $end endpoint_clock]
  puts $out [join [list slack [get_full_name [$end pin]] [$end check_role] \
    [format %.6f [expr {[$end slack] * 1e9}]] [expr {$clock eq "" ? "-" : [get_name $clock]}] \
    [get_full_name [get_property $end startpoint]]] \t]
}

# Hold buffers and the pins each one drives, other hold buffers included
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![regexp {^hold\d+$} [$inst getName]]} continue
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend loads [[$load getInst] getName]/[[$load getMTerm] getName]
      }
    }
    foreach bterm [[$iterm getNet] getBTerms] {
      lappend loads port:[$bterm getName]
    }
  }
  puts $out [join [list buffer [$inst getName] [$master getName] [format %.3f $area] {*}$loads] \t]
}
close $out
