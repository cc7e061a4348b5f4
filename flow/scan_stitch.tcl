# Stitch the scan flops by location into chains: chain 0 takes the clk_reg
# domain and the others share the clk_core domain by placement.
set block [ord::get_db_block]
set scan_masters [dict values $scan_flop_map]

# TRACING
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc signal_inputs {inst} {
  lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

# The input port behind a clock pin, through buffers, inverters and clock gates.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set inputs [signal_inputs $inst]
      if {[llength $inputs] != 1} { return "" }
      set iterm [lindex $inputs 0]
    }
  }
  return ""
}

# The cell that drives a pin, looking through buffers and inverters.
proc data_source {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set inputs [signal_inputs $inst]
    if {[llength $inputs] != 1} { return $inst }
    set iterm [lindex $inputs 0]
  }
  return ""
}

# A first stage samples a register of the other clock, or a constant as in a
# reset synchronizer. No chain may end on one.
proc first_stage {inst domain} {
  set source [data_source [$inst findITerm D]]
  if {$source eq ""} { return 0 }
  if {[llength [signal_inputs $source]] == 0} { return 1 }
  set clock [$source findITerm CLK]
  if {$clock eq "NULL" || [[$source getMaster] isBlock]} { return 0 }
  expr {[clock_port $clock] ne $domain}
}

# ORDER
# Flops are taken in bands across a region, alternating in direction. The
# bottom band starts on the side of the pin.
proc sweep {flops pin_x} {
  if {[llength $flops] == 0} { return {} }
  set xs [lmap flop $flops { lindex $flop 1 }]
  set ys [lmap flop $flops { lindex $flop 2 }]
  set left [tcl::mathfunc::min {*}$xs]
  set right [tcl::mathfunc::max {*}$xs]
  set low [tcl::mathfunc::min {*}$ys]
  set height [expr {[tcl::mathfunc::max {*}$ys] - $low + 1}]
  set band [expr {max(1.0, sqrt(3.0 * ($right - $left + 1) * $height / [llength $flops]))}]
  set rows {}
  foreach flop $flops {
    dict lappend rows [expr {int(([lindex $flop 2] - $low) / $band)}] $flop
  }
  set westward [expr {$pin_x > ($left + $right) / 2.0}]
  set order {}
  foreach row [lsort -integer [dict keys $rows]] {
    set line [lmap flop [lsort -real -index 1 [dict get $rows $row]] { lindex $flop 0 }]
    lappend order {*}[expr {$westward ? [lreverse $line] : $line}]
    set westward [expr {!$westward}]
  }
  return $order
}

# A chain runs up the west half of its region and down the east half, so that
# both of its ends lie in the bottom band, on the side of the scan pins.
proc u_turn {flops in_x out_x} {
  set flops [lsort -real -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  concat [sweep [lrange $flops 0 [expr {$half - 1}]] $in_x] \
    [lreverse [sweep [lrange $flops $half end] $out_x]]
}

proc end_clear {chain domain} {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![first_stage [lindex $chain $index] $domain]} break
  }
  if {$index < 0} { error "scan chain of $domain holds only first stages" }
  if {$index == $last} { return $chain }
  set flop [lindex $chain $index]
  concat [lreplace $chain $index $index] [list $flop]
}

# STITCH
proc stitch {index chain} {
  set block [ord::get_db_block]
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $chain {
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_chain${index}_[llength $chain]_[$inst getId]"]
    }
    set previous [$output getNet]
  }

  # The port keeps its buffer where it has one; the constant behind it goes.
  set port [$block findBTerm "scan_out\[$index\]"]
  set port_net [$port getNet]
  set driver [driver_of $port_net]
  set inputs [expr {$driver eq "" ? {} : [signal_inputs [$driver getInst]]}]
  if {[llength $inputs] == 1} {
    set tied [[lindex $inputs 0] getNet]
    [lindex $inputs 0] connect $previous
    if {$tied ne "NULL" && [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
      odb::dbInst_destroy [[lindex [$tied getITerms] 0] getInst]
      odb::dbNet_destroy $tied
    }
  } else {
    $port disconnect
    if {$driver ne "" && [llength [$port_net getITerms]] == 1} { odb::dbInst_destroy [$driver getInst] }
    if {[llength [$port_net getITerms]] == 0} { odb::dbNet_destroy $port_net }
    $port connect $previous
  }
}

set domains {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  set domain [clock_port [$inst findITerm CLK]]
  if {$domain ni [list $scan_reg_clock $scan_core_clock]} {
    error "scan flop [$inst getName] has no clock from $scan_reg_clock or $scan_core_clock"
  }
  set origin [$inst getLocation]
  dict lappend domains $domain [list $inst [lindex $origin 0] [lindex $origin 1]]
}

proc pin_x {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

# Chain 0 holds the clk_reg domain, and the clk_core flops split into
# vertical strips of equal count, west to east.
set regions [list [dict get $domains $scan_reg_clock]]
set core_flops [lsort -integer -index 1 [dict get $domains $scan_core_clock]]
set parts [expr {$scan_chain_count - 1}]
for {set part 0} {$part < $parts} {incr part} {
  set first [expr {$part * [llength $core_flops] / $parts}]
  set last [expr {($part + 1) * [llength $core_flops] / $parts - 1}]
  lappend regions [lrange $core_flops $first $last]
}

proc place_of {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  format "(%.0f, %.0f)" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

set index 0
foreach region $regions {
  set domain [expr {$index == 0 ? $scan_reg_clock : $scan_core_clock}]
  set chain [u_turn $region [pin_x "scan_in\[$index\]"] [pin_x "scan_out\[$index\]"]]
  set chain [end_clear $chain $domain]
  stitch $index $chain
  puts [format "scan chain %d: %d flops, %s %s to %s %s" $index [llength $chain] \
    [[lindex $chain 0] getName] [place_of [lindex $chain 0]] \
    [[lindex $chain end] getName] [place_of [lindex $chain end]]]
  incr index
}
