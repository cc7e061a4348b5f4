# Spare groups on a regular grid over the free rows, sourced after the first
# global placement and the scan stitch. Inputs are tied to the group's own tie
# cells and outputs are left open. The flops are sinks of their clock and stay
# out of the scan chains.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# KEEP-OUTS
# A group may not stand on a macro or its halo.
set keep_outs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set margin [expr {round($halo * $dbu)}]
  lappend keep_outs [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

proc spare_site_free {x y} {
  set core [[ord::get_db_block] getCoreArea]
  if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} { return 0 }
  foreach box $::keep_outs {
    lassign $box left bottom right top
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} { return 0 }
  }
  return 1
}

# REGISTER FILE SPAN
# Groups of the bottom grid row inside this span also get clk_reg flops.
set register_xs {}
foreach inst [$block getInsts] {
  if {[string match u_regs.* [$inst getName]]} { lappend register_xs [lindex [$inst getLocation] 0] }
}
if {[llength $register_xs] == 0} { error "spares: no register file cell to place the clk_reg flops by" }
set register_left [tcl::mathfunc::min {*}$register_xs]
set register_right [tcl::mathfunc::max {*}$register_xs]

# NETS
set tie_low_master [[ord::get_db] findMaster [lindex $tie_low 0]]
set tie_high_master [[ord::get_db] findMaster [lindex $tie_high 0]]
set clock_nets [dict create]
foreach clock [list $scan_core_clock $scan_reg_clock] {
  set net [[$block findBTerm $clock] getNet]
  if {$net eq "NULL"} { error "spares: port $clock has no net" }
  dict set clock_nets $clock $net
}

# GROUPS
# A group's cells go into two rows at its grid point. Every tied input takes a
# place on a tie cell of its value, at most spare_tie_fanout a cell, and the
# high tie cells take the resets first.
proc spare_group {name x y clocks} {
  global spare_mix spare_flop spare_tie_fanout tie_low tie_high tie_low_master tie_high_master clock_nets row_height
  set block [ord::get_db_block]
  set cells {}
  foreach {kind master count} $spare_mix {
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list ${kind}_$index $master ""]
    }
  }
  foreach clock $clocks {
    set tag [expr {$clock eq $::scan_reg_clock ? "reg" : "core"}]
    set index [llength [lsearch -all -index 0 -glob $cells ${tag}_flop_*]]
    lappend cells [list ${tag}_flop_$index $spare_flop $clock]
  }

  set high_pins {}
  set low_pins {}
  set insts {}
  foreach cell $cells {
    lassign $cell suffix master_name clock
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "spares: no master $master_name" }
    set inst [odb::dbInst_create $block $master ${name}_$suffix]
    lappend insts $inst
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "CLK"} {
        $iterm connect [dict get $clock_nets $clock]
      } elseif {$pin eq "RESET_B"} {
        lappend high_pins $iterm
      } else {
        lappend low_pins $iterm
      }
    }
  }

  # Inputs beyond the resets fill the high tie cells before the low ones.
  set high_count [expr {max(1, int(ceil([llength $high_pins] / double($spare_tie_fanout))))}]
  set spare_room [expr {$high_count * $spare_tie_fanout - [llength $high_pins]}]
  set high_pins [concat $high_pins [lrange $low_pins 0 [expr {$spare_room - 1}]]]
  set low_pins [lrange $low_pins $spare_room end]
  set nets {}
  foreach {value pins master port} [list high $high_pins $tie_high_master [lindex $tie_high 1] low $low_pins $tie_low_master [lindex $tie_low 1]] {
    for {set first 0; set index 0} {$first < [llength $pins]} {incr first $spare_tie_fanout; incr index} {
      set tie [odb::dbInst_create $block $master ${name}_tie${value}_$index]
      set net [odb::dbNet_create $block ${name}_$value$index]
      [$tie findITerm $port] connect $net
      foreach iterm [lrange $pins $first [expr {$first + $spare_tie_fanout - 1}]] { $iterm connect $net }
      lappend insts $tie
      lappend nets $net
    }
  }

  # Two rows, widest cells first, centred on the grid point.
  set widths [lmap inst $insts { [$inst getMaster] getWidth }]
  set order [lsort -integer -decreasing -indices $widths]
  set half [expr {max(1, [ladd $widths] / 2)}]
  set left [expr {$x - $half / 2}]
  set cursor $left
  set level $y
  foreach position $order {
    set inst [lindex $insts $position]
    if {$cursor - $left >= $half && $level == $y} {
      set cursor $left
      set level [expr {$y + $row_height}]
    }
    $inst setLocation $cursor $level
    $inst setPlacementStatus PLACED
    incr cursor [lindex $widths $position]
  }
  return [list $insts $nets]
}

proc ladd {values} { tcl::mathop::+ 0 {*}$values }

# GRID
# Columns at spare_pitch_x and rows at spare_pitch_y from the core's corner.
# A point on a keep-out moves sideways by up to spare_shift, or is dropped.
set spare_insts {}
set spare_nets {}
set groups 0
set step [expr {round(5.0 * $dbu)}]
for {set row 0} {1} {incr row} {
  set y [expr {[$core yMin] + round(($spare_offset_y + $row * $spare_pitch_y) * $dbu)}]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  if {$y >= [$core yMax]} break
  for {set column 0} {1} {incr column} {
    set x [expr {[$core xMin] + round(($spare_offset_x + $column * $spare_pitch_x) * $dbu)}]
    if {$x >= [$core xMax]} break
    set point ""
    for {set shift 0} {$shift <= round($spare_shift * $dbu) && $point eq ""} {incr shift $step} {
      foreach side {1 -1} {
        if {$point eq "" && [spare_site_free [expr {$x + $side * $shift}] $y]} { set point [expr {$x + $side * $shift}] }
      }
    }
    if {$point eq ""} continue
    set clocks [list $scan_core_clock $scan_core_clock]
    if {$row == 0 && $point >= $register_left && $point <= $register_right} {
      lappend clocks $scan_reg_clock $scan_reg_clock
    }
    lassign [spare_group [format "spare_%02d_%02d" $column $row] $point $y $clocks] insts nets
    lappend spare_insts {*}$insts
    lappend spare_nets {*}$nets
    incr groups
  }
}
puts "spares: $groups groups, [llength $spare_insts] cells"

# LEGALIZE
# Only the spares move: every other cell is held while they find free sites.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match spare_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement -max_displacement $detail_max_displacement
foreach inst $held { $inst setPlacementStatus PLACED }
foreach inst $spare_insts { $inst setPlacementStatus LOCKED }

# Repair may not use, resize or remove a spare. The flops are released only
# while the tree builder connects their clock pins.
set_dont_touch [get_cells spare_*]
foreach net $spare_nets { $net setDoNotTouch 1 }
