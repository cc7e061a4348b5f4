# SRAM CLOCK LEAD
# Sourced by the clock tree stage once the tree is built. Each SRAM's clock
# pin leads the mean clock arrival at its capture registers by lead_low to
# lead_high, so that the read, which leaves about 0.15 ns at 7.5 ns, gains that
# much while the SRAM's inputs, which have more, lose it. A pin that leads too
# little moves up its branch, to the net of a buffer nearer the root with the
# same polarity and room for one more load; a pin that leads too much gets a
# buffer of its own. Each change is timed on the placement's wires and kept
# only if it brings the lead into the range. The capture registers stay where
# the tree put them.
set ::clock_tree_built 1
estimate_parasitics -placement
budgets_on_wires $::env(SDC_FILE) {estimate_parasitics -placement}

proc lead_pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
proc lead_arrival {iterm} { get_property [get_pins [lead_pin_name $iterm]] arrival_max_rise }
proc lead_is_tree_cell {inst} { string match {sg13g2_[bi][un][fv]_*} [[$inst getMaster] getName] }

# The clock pins of the flops that an SRAM's outputs drive, through buffers.
proc lead_capture_clocks {macro} {
  set clocks {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pending [list [$iterm getNet]]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {[[$inst getMaster] getName] in [dict values $::scan_flop_map]} {
          lappend clocks [$inst findITerm CLK]
        } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
          }
        }
      }
    }
  }
  return [lsort -unique $clocks]
}

proc lead_of {macro clocks} {
  set total 0.0
  foreach clock $clocks { set total [expr {$total + [lead_arrival $clock]}] }
  expr {$total / [llength $clocks] - [lead_arrival [$macro findITerm A_CLK]]}
}

# Nets up the SRAM's branch with its own polarity, nearest first, that have
# room for one more load under the fan-out limit.
proc lead_branch_nets {net} {
  set found {}
  set inverted 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![lead_is_tree_cell [$driver getInst]]} break
    set inst [$driver getInst]
    if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} { set inverted [expr {!$inverted}] }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
    }
    if {$input eq ""} break
    set net $input
    set loads [llength [lmap load [$net getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]]
    if {!$inverted && $loads < $::cts_cluster_size} { lappend found $net }
  }
  return $found
}

set block [ord::get_db_block]
set lead_changes 0
foreach macro [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]] {
  set clock [$macro findITerm A_CLK]
  set clocks [lead_capture_clocks $macro]
  if {[llength $clocks] == 0} { error "SRAM [$macro getName] has no capture register" }
  set home [$clock getNet]
  set lead [lead_of $macro $clocks]
  set how "as built"
  if {$lead < $lead_low} {
    set nearest ""
    set nearest_gap [expr {$lead_low - $lead}]
    foreach net [lead_branch_nets $home] {
      # A one-x driver takes the four-x of its kind with the SRAM's pin: on
      # extracted wires a one-x inverter took the pin's edge to 0.35 ns and
      # put the SRAM 0.3 ns behind its capture registers, where the
      # placement's wires had shown a lead in range.
      set driver [[$net getFirstOutput] getInst]
      set master [$driver getMaster]
      set stronger [$master getName]
      if {[lead_is_tree_cell $driver]} { set stronger [regsub {_1$} $stronger _4] }
      if {$stronger ne [$master getName]} { $driver swapMaster [[ord::get_db] findMaster $stronger] }
      $clock disconnect
      $clock connect $net
      estimate_parasitics -placement
      set tried [lead_of $macro $clocks]
      puts [format "SRAM clock lead %-24s %.3f ns on %s" [$macro getName] $tried [$net getName]]
      if {$tried >= $lead_low && $tried <= $lead_high} {
        set lead $tried
        set how "moved to [$net getName]"
        if {$stronger ne [$master getName]} { append how ", its driver now $stronger" }
        incr lead_changes
        set nearest ""
        break
      }
      set gap [expr {max($lead_low - $tried, $tried - $lead_high)}]
      if {$gap < $nearest_gap} {
        set nearest $net
        set nearest_gap $gap
      }
      $driver swapMaster $master
      $clock disconnect
      $clock connect $home
      estimate_parasitics -placement
    }

    # With no net in the range, the pin takes the one nearest it, if that is
    # nearer than the pin's own.
    if {$nearest ne ""} {
      set driver [[$nearest getFirstOutput] getInst]
      set master [$driver getMaster]
      set stronger [$master getName]
      if {[lead_is_tree_cell $driver]} { set stronger [regsub {_1$} $stronger _4] }
      if {$stronger ne [$master getName]} { $driver swapMaster [[ord::get_db] findMaster $stronger] }
      $clock disconnect
      $clock connect $nearest
      estimate_parasitics -placement
      set lead [lead_of $macro $clocks]
      set how "moved to [$nearest getName], nearest the range"
      if {$stronger ne [$master getName]} { append how ", its driver now $stronger" }
      incr lead_changes
    }
  } elseif {$lead > $lead_high} {
    lassign [lmap value [list [[$clock getBBox] xCenter] [[$clock getBBox] yCenter]] { expr {$value / double($dbu)} }] x y
    foreach cell $lead_delay_cells {
      set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins [lead_pin_name $clock]] \
        -location [list $x [expr {$y - 2 * $row_height}]] -buffer_name [$macro getName]_lead -net_name [$macro getName]_lead]
      estimate_parasitics -placement
      set tried [lead_of $macro $clocks]
      if {$tried >= $lead_low && $tried <= $lead_high} {
        set lead $tried
        set how "delayed by $cell"
        incr lead_changes
        break
      }
      set inst [$block findInst [get_full_name $buffer]]
      set net [$clock getNet]
      $clock disconnect
      $clock connect $home
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      estimate_parasitics -placement
    }
  }
  puts [format "SRAM clock lead %-24s %.3f ns over %3d capture registers, %s" [$macro getName] $lead [llength $clocks] $how]
}
puts "SRAM clock lead: $lead_changes pins changed"

# A later change can move an earlier SRAM's lead, so every lead is timed again.
foreach macro [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }] {
  puts [format "SRAM clock lead %-24s %.3f ns after every change" [$macro getName] [lead_of $macro [lead_capture_clocks $macro]]]
}
detailed_placement -max_displacement $detail_max_displacement
