source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set faults {}
proc fault {text} {
  global faults
  lappend faults $text
}
proc um {value} { expr {$value / double($::dbu)} }
proc ladd {values} { tcl::mathop::+ 0 {*}$values }

# UTILIZATION
# Fill cells of a routed layout only cover what the logic leaves free.
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $fill_cells} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set cell_bound [expr {$target_utilization * $core_area - $macro_area}]
puts [format "utilization %.4f %% (cells %.1f um2 of at most %.1f um2, macros %.1f um2, core %.1f um2)" \
  [expr {100 * $utilization}] $cell_area $cell_bound $macro_area $core_area]
if {$cell_area > $cell_bound} {
  fault [format "utilization %.4f %% is above %.1f %%: cells %.1f um2, %.1f um2 over" \
    [expr {100 * $utilization}] [expr {100 * $target_utilization}] $cell_area [expr {$cell_area - $cell_bound}]]
}
# An outline far larger than its logic is a fault too.
if {$utilization < $target_utilization - 0.02} {
  fault [format "utilization %.4f %% is more than 2 points below %.1f %%" \
    [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
}

# MACROS
# Orientation, and a keep-out of the halo on every edge but the one that holds
# the signal pins.
if {[llength $macros] != 12} { fault "[llength $macros] macros, not 12" }
set halo_dbu [expr {round($halo * $dbu)}]
set keepouts {}
foreach inst $macros {
  set name [$inst getName]
  if {[$inst getOrient] ni {R0 MX}} { fault "$name is placed [$inst getOrient]" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fault "$name is not fixed" }
  set box [$inst getBBox]
  set pins_y 0
  set pin_count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pins_y [expr {$pins_y + [[$iterm getBBox] yMin]}]
    incr pin_count
  }
  set pins_low [expr {$pin_count && $pins_y / $pin_count < ([$box yMin] + [$box yMax]) / 2}]
  lappend keepouts [list $name [expr {[$box xMin] - $halo_dbu}] \
    [expr {[$box yMin] - ($pins_low ? 0 : $halo_dbu)}] \
    [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + ($pins_low ? $halo_dbu : 0)}]]
}

# KEEP-OUTS
set intruders 0
foreach inst $cells {
  if {[$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout name x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      if {$intruders < 10} { fault "[$inst getName] lies under $name or its halo" }
      incr intruders
    }
  }
}
if {$intruders >= 10} { fault "$intruders cells in all lie under macros or their halos" }

# PINS
# Read channel on the west level with the channels, corrected data at the east
# end of the north edge, the rest on the south, and nothing on the east.
proc edge_of {box} {
  global die
  if {[$box xMin] <= [$die xMin]} { return left }
  if {[$box xMax] >= [$die xMax]} { return right }
  if {[$box yMin] <= [$die yMin]} { return bottom }
  if {[$box yMax] >= [$die yMax]} { return top }
  return inside
}
set max_signal_level [[$tech findLayer $max_signal_layer] getRoutingLevel]
set north_start [expr {[$core xMax] - round(($north_pin_span + 2 * $north_pin_margin) * $dbu)}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set kind [$bterm getSigType]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$kind in {POWER GROUND}} {
        if {[$layer getName] ne $strap_layer} { fault "supply pin $name lies on [$layer getName]" }
        continue
      }
      if {[$layer getRoutingLevel] > $max_signal_level} { fault "pin $name lies on [$layer getName]" }
      set edge [edge_of $box]
      switch -glob -- $name {
        rc_* { set want left }
        cd_* { set want top }
        default { set want bottom }
      }
      if {$edge ne $want} {
        fault "pin $name lies on the $edge edge, not the $want edge"
      } elseif {$want eq "top" && [$box xMin] < $north_start} {
        fault "pin $name lies west of the east end of the north edge"
      } elseif {$want eq "left"} {
        foreach inst $macros {
          set macro [$inst getBBox]
          if {[$macro xMin] > ([$die xMin] + [$die xMax]) / 2} continue
          if {[$box yMax] > [$macro yMin] && [$box yMin] < [$macro yMax]} {
            fault "pin $name faces [$inst getName], not a channel"
            break
          }
        }
      }
    }
  }
}

# SCAN PINS
# test_mode, scan_en, then each chain's scan_in beside its scan_out, west to
# east on the south edge, with no other pin among them.
set scan_pins {test_mode scan_en}
for {set index 0} {$index < $scan_chain_count} {incr index} {
  lappend scan_pins "scan_in\[$index\]" "scan_out\[$index\]"
}
set previous ""
set group_x {}
foreach name $scan_pins {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    fault "scan pin $name is missing"
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$previous ne "" && $x <= $previous_x} {
    fault "scan pin $name lies west of $previous on the south edge"
  }
  set previous $name
  set previous_x $x
  lappend group_x $x
}
if {[llength $group_x] > 1} {
  set group_west [tcl::mathfunc::min {*}$group_x]
  set group_east [tcl::mathfunc::max {*}$group_x]
  set strays 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] in $scan_pins || [$bterm getSigType] in {POWER GROUND}} continue
    if {[llength [$bterm getBPins]] == 0} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[edge_of $box] eq "bottom" && $x > $group_west && $x < $group_east} {
      if {$strays < 10} { fault "pin [$bterm getName] lies among the scan pins" }
      incr strays
    }
  }
  if {$strays >= 10} { fault "$strays pins in all lie among the scan pins" }
}

# LAYERS
set levels {}
foreach layer [list $min_signal_layer $max_signal_layer] {
  set found [$tech findLayer $layer]
  if {$found eq "NULL"} { fault "signal layer $layer is not in the technology"; continue }
  lappend levels [$found getRoutingLevel]
}
if {[llength $levels] == 2} {
  lassign $levels low high
  if {$low < 1 || $low > $high || $high != [[$tech findLayer Metal5] getRoutingLevel]} {
    fault "signals route on $min_signal_layer to $max_signal_layer, not within Metal1 to Metal5 up to Metal5"
  }
}
set reserved [$tech findLayer $top_reserved_layer]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] eq $reserved} { fault "[$net getName] has a wire on $top_reserved_layer"; break }
    }
  }
}
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $reserved} { fault "an obstruction lies on $top_reserved_layer" }
}

# SCAN CHAINS
proc inputs_of {inst} {
  lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}
proc outputs_of {inst} {
  lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }
}
proc is_buffer {inst} {
  expr {[llength [inputs_of $inst]] == 1 && [llength [outputs_of $inst]] == 1 && ![[$inst getMaster] isBlock]}
}

# Pins and ports that a net reaches, through buffers and inverters.
proc reach {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found $bterm }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        set next [[lindex [outputs_of $inst] 0] getNet]
        if {$next ne "NULL"} { lappend nets $next }
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

# The port whose clock reaches a clock pin, through buffers and clock gates.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { set driver $pin } }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      if {![is_buffer $inst]} { return "" }
      set iterm [lindex [inputs_of $inst] 0]
    }
  }
  return ""
}

# The cell behind a data pin, through buffers and inverters.
proc source_of {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set driver ""
    foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { set driver $pin } }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {![is_buffer $inst]} { return $inst }
    set iterm [lindex [inputs_of $inst] 0]
  }
  return ""
}

# A first stage samples a register of the other clock, or a constant as in a
# reset synchronizer.
proc first_stage {flop clock} {
  set source [source_of [$flop findITerm D]]
  if {$source eq ""} { return 0 }
  if {[llength [inputs_of $source]] == 0} { return 1 }
  set pin [$source findITerm CLK]
  if {$pin eq "NULL" || [[$source getMaster] isBlock]} { return 0 }
  expr {[clock_port $pin] ne $clock}
}

set scan_masters [dict values $scan_flop_map]
set scan_flops [lmap inst $cells {
  expr {[[$inst getMaster] getName] in $scan_masters && ![string match spare_* [$inst getName]] ? $inst : [continue]}
}]
set stitched [lmap inst $scan_flops { expr {[[$inst findITerm SCD] getNet] ne "NULL" ? $inst : [continue]} }]
if {[llength $scan_flops] == 0} {
  fault "no scan flops"
} elseif {[llength $stitched] == 0} {
  puts "scan: [llength $scan_flops] flops, chains not stitched yet"
} else {
  set on_chain 0
  for {set index 0} {$index < $scan_chain_count} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { fault "scan_in\[$index\] is missing"; continue }
    set want [expr {$index == 0 ? $scan_reg_clock : $scan_core_clock}]
    set net [$port getNet]
    set length 0
    set end ""
    while {1} {
      set next [lmap pin [reach $net] { expr {[string match *ITerm* $pin] && [[$pin getMTerm] getName] eq "SCD" ? $pin : [continue]} }]
      set ports [lmap pin [reach $net] { expr {[string match *BTerm* $pin] && [string match scan_out* [$pin getName]] ? $pin : [continue]} }]
      if {[llength $next] > 1} { fault "chain $index forks after $length flops"; break }
      if {[llength $next] == 0} {
        if {[llength $ports] == 1} { set end [[lindex $ports 0] getName] }
        break
      }
      set flop [[lindex $next 0] getInst]
      set clock [clock_port [$flop findITerm CLK]]
      if {$clock ne $want} { fault "chain $index holds [$flop getName] of $clock"; break }
      incr length
      if {$length > [llength $scan_flops]} { fault "chain $index loops"; break }
      set last $flop
      set net [[$flop findITerm Q] getNet]
      if {$net eq "NULL"} { fault "chain $index stops at [$flop getName]"; break }
    }
    if {$length && [first_stage $last $want]} { fault "chain $index ends on [$last getName], a synchronizer's first stage" }
    if {$end ne "scan_out\[$index\]"} { fault "chain $index ends at '$end', not scan_out\[$index\]" }
    puts "scan chain $index: $length flops of $want"
    incr on_chain $length
  }
  if {$on_chain != [llength $scan_flops]} {
    fault "[llength $scan_flops] scan flops, of which $on_chain lie on the chains"
  }
}

# SPARES
# Every group holds the whole mix, each spare keeps its master, its inputs on
# its own group's tie cells and its outputs open, and every row position lies
# within spare_reach of a group.
set spare_reach 165.0
set spare_masters [dict create core_flop $spare_flop reg_flop $spare_flop \
  tiehigh [lindex $tie_high 0] tielow [lindex $tie_low 0]]
foreach {kind master count} $spare_mix { dict set spare_masters $kind $master }

# A layout with a metal-only patch (SPARE_PATCH) holds the spares that the
# patch connects in use, and those alone.
set patched_spares [dict create]
if {[info exists ::env(SPARE_PATCH)] && $::env(SPARE_PATCH) ne ""} {
  if {[catch {open $::env(SPARE_PATCH)} channel]} { fault "cannot read the patch $::env(SPARE_PATCH)" }
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*connect\s+(spare_[^/\s]+)/} $line -> name]} { dict set patched_spares $name 1 }
  }
  close $channel
  if {![dict size $patched_spares]} { fault "the patch $::env(SPARE_PATCH) connects no spare" }
}

set groups [dict create]
set spare_count 0
set used_count 0
foreach inst $cells {
  if {![regexp {^(spare_\d+_\d+)_([a-z0-9_]+)_(\d+)$} [$inst getName] -> group kind index]} {
    if {[string match spare_* [$inst getName]]} { fault "[$inst getName] is not a spare name" }
    continue
  }
  incr spare_count
  dict lappend groups $group $inst
  if {![dict exists $spare_masters $kind]} { fault "[$inst getName] is of no spare kind"; continue }
  if {[[$inst getMaster] getName] ne [dict get $spare_masters $kind]} {
    fault "[$inst getName] is a [[$inst getMaster] getName], not a [dict get $spare_masters $kind]"
  }
  if {[dict exists $patched_spares [$inst getName]]} {
    set driven [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]} }]
    if {![llength $driven]} { fault "[$inst getName] is connected by the patch but drives no net" }
    incr used_count
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      if {[string match tie* $kind]} {
        if {$net eq "NULL" || ![string match ${group}_* [$net getName]]} { fault "[$inst getName] drives no tie net of $group" }
      } elseif {$net ne "NULL"} {
        fault "[$inst getName] output $pin drives net [$net getName]"
      }
    } elseif {[$iterm isInputSignal]} {
      if {$pin eq "CLK"} {
        set want [expr {$kind eq "reg_flop" ? $scan_reg_clock : $scan_core_clock}]
        if {[clock_port $iterm] ne $want} { fault "[$inst getName] is not clocked by $want" }
        continue
      }
      set tie [expr {$net eq "NULL" ? "" : [source_of $iterm]}]
      if {$tie eq "" || ![string match ${group}_tie* [$tie getName]]} {
        fault "[$inst getName] input $pin is not on a tie cell of $group"
      }
    }
  }
}

set centers {}
set reg_groups 0
dict for {group insts} $groups {
  set kinds [dict create]
  set xs {}
  set ys {}
  foreach inst $insts {
    regexp {^spare_\d+_\d+_([a-z0-9_]+)_\d+$} [$inst getName] -> kind
    dict incr kinds $kind
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  foreach {kind master count} [concat $spare_mix core_flop $spare_flop 2 tielow - 1 tiehigh - 1] {
    set have [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
    if {$have < $count} { fault "spare group $group holds $have of $count $kind" }
  }
  if {[dict exists $kinds reg_flop]} { incr reg_groups }
  lappend centers [list [expr {[ladd $xs] / double([llength $xs])}] [expr {[ladd $ys] / double([llength $ys])}]]
}
if {[dict size $groups] == 0} {
  fault "no spare groups"
} else {
  if {$reg_groups == 0} { fault "no spare group holds $scan_reg_clock flops" }

  # Row positions every 10 um on every fourth row, off the macros and halos.
  set reach 0.0
  set farthest ""
  set step [expr {round(10.0 * $dbu)}]
  set rows [$block getRows]
  for {set index 0} {$index < [llength $rows]} {incr index 4} {
    set box [[lindex $rows $index] getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $step} {
      set blocked 0
      foreach keepout $keepouts {
        lassign $keepout name left bottom right top
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} { set blocked 1; break }
      }
      if {$blocked} continue
      set nearest inf
      foreach center $centers {
        set distance [expr {hypot($x - [lindex $center 0], $y - [lindex $center 1])}]
        if {$distance < $nearest} { set nearest $distance }
      }
      if {$nearest > $reach} {
        set reach $nearest
        set farthest [format "(%.0f, %.0f)" [um $x] [um $y]]
      }
    }
  }
  set reach [um $reach]
  set share [expr {100.0 * $spare_count / [llength $cells]}]
  puts [format "spares: %d groups, %d of them with %s flops, %d cells (%d in use by the patch), %.2f %% of %d standard cells, farthest row position %.1f um from a group at %s" \
    [dict size $groups] $reg_groups $scan_reg_clock $spare_count $used_count $share [llength $cells] $reach $farthest]
  if {$reach > $spare_reach} { fault [format "row position %s lies %.1f um from the nearest spare group" $farthest $reach] }
}

# VERDICT
if {[llength $faults]} {
  puts [join $faults \n]
  puts "FLOORPLAN CHECK FAILED: [llength $faults] faults"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
