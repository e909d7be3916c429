# Hold margin of the SRAM input pins
# Flow and sign-off read the same typical-only SRAM view, so the gap between their hold figures
# says nothing of that view's error at ff. Where SRAM_HOLD_MARGIN is set above the repair's
# HOLD_SLACK_MARGIN, the SRAM clock pins get the difference as extra hold uncertainty, in the
# flow only, so that their input pins are repaired to SRAM_HOLD_MARGIN.
if {[info exists ::env(SRAM_HOLD_MARGIN)] && $::env(SRAM_HOLD_MARGIN) > $::env(HOLD_SLACK_MARGIN)} {
  set sram_clock_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin is_register_clock]} {
        lappend sram_clock_pins $pin
      }
    }
  }
  set stream [open $::env(FUNC_SDC)]
  set constraints [read $stream]
  close $stream
  if {![regexp {set_clock_uncertainty -hold ([0-9.]+) \[get_clocks core_clk\]} $constraints match clock_uncertainty]} {
    utl::error FLW 921 "No hold uncertainty of core_clk in $::env(FUNC_SDC)."
  }
  set extra [expr {$::env(SRAM_HOLD_MARGIN) - $::env(HOLD_SLACK_MARGIN)}]
  set_clock_uncertainty -hold [expr {$clock_uncertainty + $extra}] $sram_clock_pins
  utl::info FLW 920 [format "Hold uncertainty %.3f ns on %d SRAM clock pins." [expr {$clock_uncertainty + $extra}] [llength $sram_clock_pins]]
}
