# Diodes at the SRAM inputs
# The sign-off's antenna check credits a diode's diffusion on a net into an SRAM input, but not
# its driver's, so at the run-time LEF's gate area of 0.06 um2 about 15 um of met4 on such a net
# breaks the side-area limit of 400, while the router's own check passes it. One diode beside
# each SRAM input pin, joined to its net, protects the met4 at the pin.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set dbu [$block getDbUnitsPerMicron]
set clearance [expr {round(3.0 * $dbu)}]

set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND}} continue

    # Just outside the macro edge nearest the pin
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set edges [list \
      [list [expr {$x - [$outline xMin]}] [expr {[$outline xMin] - $clearance}] $y] \
      [list [expr {[$outline xMax] - $x}] [expr {[$outline xMax] + $clearance}] $y] \
      [list [expr {$y - [$outline yMin]}] $x [expr {[$outline yMin] - $clearance}]] \
      [list [expr {[$outline yMax] - $y}] $x [expr {[$outline yMax] + $clearance}]]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] distance x y

    set cell [odb::dbInst_create $block $diode ANTENNA_SRAM_$count]
    [$cell findITerm DIODE] connect $net
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    incr count
  }
}
utl::info FLW 949 "$count diodes placed beside SRAM input pins."
