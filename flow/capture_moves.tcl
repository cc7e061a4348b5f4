# SRAM CAPTURE REGISTERS
# Sourced by the placement repair stage, before its first repair, and by the
# clock tree stage. Each SRAM output goes through buffers at most into its
# capture register, and the read leaves about 0.15 ns at 7.5 ns for that
# wire. Registers that placement left farther than capture_reach from their
# pin move beside it, with their buffers, on the channel side of the pin edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [um [$box xCenter]] [um [$box yCenter]]
}
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
proc capture_cells {iterm} {
  set cells {}
  set net [$iterm getNet]
  if {$net eq "NULL"} { return {} }
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    set function [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $function] || [string match sg13g2_dlygate* $function]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} { set cells [concat $cells [list $inst] [capture_cells $out]] }
      }
    } elseif {$function in [dict values $::scan_flop_map]} {
      lappend cells $inst
    }
  }
  return $cells
}
set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set below [expr {[$inst getOrient] eq "R0"}]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    lassign [pin_center $iterm] x y
    set cells [capture_cells $iterm]
    if {[llength $cells] == 0} continue
    set register [[lindex $cells end] getBBox]
    if {abs([um [$register xCenter]] - $x) + abs([um [$register yCenter]] - $y) <= $capture_reach} continue
    set target_y [expr {$below ? $y - $pin_edge_clearance - 2 * $row_height : $y + $pin_edge_clearance}]
    foreach cell $cells {
      $cell setLocation [expr {round($x * $dbu)}] [expr {round($target_y * $dbu)}]
      $cell setPlacementStatus PLACED
    }
    incr moved
  }
}
puts "capture registers moved beside their SRAM pins: $moved"

# Each SRAM output that drives its capture register alone keeps that net as it
# is: the read leaves about 0.15 ns at 7.5 ns for the wire, and a repair buffer
# there costs 0.1 ns or more.
set outputs 0
set straight {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    incr outputs
    set net [$iterm getNet]
    set loads [lmap load [$net getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
    if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] getName] in [dict values $scan_flop_map]} {
      lappend straight [$net getName]
    }
  }
}
set_dont_touch [get_nets $straight]
puts "SRAM outputs straight into their capture registers: [llength $straight] of $outputs"
