# SRAM INPUT HOLD MARGIN
# Sourced after the mode's SDC by the stages that repair hold. Sign-off needs
# hold slack of at least 0 over the SDC's 0.05 ns hold uncertainty. The
# repairs aim every endpoint at hold_margin over that and go on until each has
# hold_floor, the margin that the layout states: 0.04 ns covers the largest
# gap seen between the flow's own timing and sign-off's parasitics, 0.0383 ns
# in release 2.0's view comparison. The SRAM inputs keep 0.10 ns: the kit's
# SRAM hold figures come from a model of the macro, not from a measured cell,
# and their inputs fan out inside it, so they keep the margin that the flow
# has always given them. A hold uncertainty on each SRAM's clock pin gives its
# inputs that much more than the other endpoints, so one repair serves both,
# and other endpoints no longer take buffers for the SRAMs' margin.
set sram_clock_pins {}
foreach master $sram_masters {
  foreach sram [get_cells -quiet -filter "ref_name == $master" *] {
    lappend sram_clock_pins [get_pins -of_objects $sram -filter "name == A_CLK"]
  }
}
if {[llength $sram_clock_pins] != 12} {
  error "SRAM hold margin: [llength $sram_clock_pins] SRAM clock pins, not 12"
}
set_clock_uncertainty -hold [expr {$sdc_hold_uncertainty + $sram_hold_extra}] $sram_clock_pins
