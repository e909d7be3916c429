# Setup slack of every endpoint at the slow corner of one stage's database

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(STAGE_DB)
read_sdc $::env(STAGE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics: placement, global_routing or the slow corner's SPEF
set parasitics $::env(SETUP_PARASITICS)
if {$parasitics in {placement global_routing}} {
  estimate_parasitics -$parasitics
} else {
  read_spef -corner slow $parasitics
}

set out [open $::env(SETUP_DUMP) w]
foreach end [sta::find_timing_paths -path_delay max -corner slow -group_path_count 100000000 -endpoint_path_count 1] {
  set clock [get_property $end endpoint_clock]
  puts $out [join [list slack [get_full_name [$end pin]] [$end check_role] \
    [format %.6f [expr {[$end slack] * 1e9}]] [expr {$clock eq "" ? "-" : [get_name $clock]}] \
    [get_full_name [get_property $end startpoint]]] \t]
}
close $out
