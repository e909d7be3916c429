# Power grid: met1 rails, met4 and met5 straps, met5 over the macros joined to their met4 rings

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# met4 strap positions
# Every fifth met4 track (x = 0.46 + 4.6 m um) is reserved, so the straps sit midway between two
# reserved tracks (the offset places the strap's centre). The pitch of 27.6 um is six track gaps,
# and half of it (the strap of the other net) is three, so both nets stay clear of them.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core_left [expr {[[[ord::get_db_block] getCoreArea] xMin] / double($dbu)}]
set strap_width 1.6
set strap_pitch 27.6
set midway [expr {0.46 + 2.3}]
set strap_offset [expr {fmod($midway - $core_left, 4.6)}]
if {$strap_offset < 0} {
  set strap_offset [expr {$strap_offset + 4.6}]
}
set strap_offset [expr {$strap_offset + 2 * 4.6}]

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $strap_pitch -offset $strap_offset
# The met5 straps are the block's supply pins and run to the outline, where the chip's met5
# meets them
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM grids
# The core's met5 straps run on over the SRAMs, and vias join them to each SRAM's met4 ring.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {sky130_sram_.*} -halo 2.0 -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
