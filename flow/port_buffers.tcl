# Input port buffers
# Timing-driven repair in global placement can take out the buffer that buffer_ports put behind
# an input, which then meets logic straight (src_valid on one build). Every input port other
# than the clocks is checked here, and one that drives anything but a single buffer or inverter
# gets a buf_2 at the port, ahead of all its loads.
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set buffered {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set loads [$net getITerms]
  set first [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && [regexp {__(buf|clkbuf|inv|clkinv|bufinv)_\d+$} [$first getName]]} continue

  set name [$bterm getName]
  regsub -all {[\[\]]} $name _ stem
  set inner [odb::dbNet_create $block port_${stem}_buffered]
  set inst [odb::dbInst_create $block $port_buffer port_${stem}_buffer]
  foreach load $loads {
    $load disconnect
    $load connect $inner
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $inner
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  lappend buffered $name
}
utl::info FLW 948 "Input ports given a buffer of their own: [llength $buffered] ($buffered)."
