# CAPTURE STRIPS
# Sourced by the global placement stage before the cells are placed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo_dbu [expr {round($halo * $dbu)}]
set strip_dbu [expr {round($capture_strip * $dbu)}]

proc region_is_register {inst} {
  expr {[[$inst getMaster] getName] in [dict values $::scan_flop_map] || [string match sg13g2_dfrbpq_* [[$inst getMaster] getName]]}
}

# Each SRAM output that drives a register of its own has that register placed
# in a strip along the SRAM's pin edge, outside the halo, so that placement
# keeps it within reach of its pin and repair sees no long read net. The pins
# lie on the macro's bottom edge, which faces down unrotated and up mirrored.
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set registers {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [region_is_register [$load getInst]]} { lappend registers [$load getInst] }
    }
  }
  if {[llength $registers] == 0} continue
  set box [$macro getBBox]
  if {[$macro getOrient] eq "R0"} {
    set y1 [expr {[$box yMin] - $halo_dbu - $strip_dbu}]
    set y2 [expr {[$box yMin] - $halo_dbu}]
  } else {
    set y1 [expr {[$box yMax] + $halo_dbu}]
    set y2 [expr {[$box yMax] + $halo_dbu + $strip_dbu}]
  }
  set name capture_[string map {. _} [$macro getName]]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$box xMin] $y1 [$box xMax] $y2
  set group [odb::dbGroup_create $region $name]
  foreach inst [lsort -unique $registers] { $group addInst $inst }
  puts [format "capture strip of %s: %d registers in (%.1f %.1f) (%.1f %.1f)" [$macro getName] [llength [lsort -unique $registers]] \
    [expr {[$box xMin] / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {$y2 / double($dbu)}]]
}
