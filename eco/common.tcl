# PORT GROUPS
# Worst setup slack of each port group at the budgets of the SDC in use, and
# the worst internal setup and hold. Each call adds a line to the report.
proc worst_slack_of {args} {
  set paths [find_timing_paths {*}$args -path_delay max -corner slow -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} { error "no timed path $args" }
  return [get_property [lindex $paths 0] slack]
}

proc report_budgets {label} {
  global build_dir
  set cd_outputs [get_ports {cd_valid cd_data[*] cd_status[*]}]
  set rc_inputs [get_ports {rc_valid rc_data[*] rc_rel[*] rc_anchor[*] rc_pass[*] rc_first rc_last rc_final}]
  set line [format "%s: cd_* out %.3f ns, cd_ready %.3f ns, rc_* in %.3f ns, rc_ready %.3f ns, setup %.3f ns, hold %.3f ns slow, %.3f ns fast" \
    $label [worst_slack_of -to $cd_outputs] [worst_slack_of -from [get_ports cd_ready]] [worst_slack_of -from $rc_inputs] \
    [worst_slack_of -to [get_ports rc_ready]] [worst_slack -max -corner slow] [worst_slack -min -corner slow] [worst_slack -min -corner fast]]
  puts $line
  set channel [open $build_dir/reports/eco_budgets.rpt a]
  puts $channel $line
  close $channel
  report_checks -to $cd_outputs -path_delay max -corner slow -format full_clock_expanded -fields {slew cap} -digits 3 \
    > $build_dir/reports/eco_${label}_cd_out.rpt
  report_checks -from [get_ports cd_ready] -path_delay max -corner slow -format full_clock_expanded -fields {slew cap} -digits 3 \
    > $build_dir/reports/eco_${label}_cd_ready.rpt
}

# DISTURBANCE
# Standard cells by name, with master, location and orientation. Fill and
# antenna diodes are not counted.
proc counted_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
    if {[$master getName] eq $::antenna_diode} continue
    dict set cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc report_disturbance {label base} {
  global build_dir
  set added 0
  set moved 0
  set resized 0
  dict for {name state} [counted_cells] {
    if {![dict exists $base $name]} {
      incr added
      continue
    }
    lassign [dict get $base $name] master location orient
    if {[lindex $state 0] ne $master} { incr resized }
    if {[lrange $state 1 2] ne [list $location $orient]} { incr moved }
  }
  set removed [expr {[dict size $base] - ([dict size [counted_cells]] - $added)}]
  set line [format "%s: %d base cells, %d added, %d moved, %d resized, %d removed, %.2f%% disturbed" \
    $label [dict size $base] $added $moved $resized $removed [expr {100.0 * ($added + $removed + $moved + $resized) / [dict size $base]}]]
  puts $line
  set channel [open $build_dir/reports/eco_disturbance.rpt a]
  puts $channel $line
  close $channel
}

# CLOCK TREE
# Clock buffers, clock gates and clock nets stay out of every repair.
proc hold_clock_tree {} {
  set cells 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] setDoNotTouch 1
        incr cells
      }
    }
  }
  puts "clock tree: $cells cells held"
}

# LEGALIZE
# Every placed cell whose master, location and orientation match the given
# state is locked, so that legalization moves only new, resized or moved cells.
proc placed_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc legalize_changed {before displacement} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [placed_state $inst]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement -max_displacement $displacement
  foreach inst $locked { $inst setPlacementStatus PLACED }
}

# Nets of new, resized or moved cells lose their wires, so that the
# incremental global route and the detailed route take them again.
proc unroute_changed {before} {
  set touched [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [placed_state $inst]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set touched [$net getName] $net
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  return [dict size $touched]
}

proc snapshot {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [placed_state $inst]
  }
  return $state
}

# FINAL BUDGETS
# Sign-off binds a port to the first budget that names it, which for cd_* in
# func is the locked base budget of 3.3 ns. The ECO therefore holds its own
# constraints to the final budgets, as the timer has read them.
proc check_final_budgets {} {
  global build_dir final_budgets
  write_sdc $build_dir/eco_read.sdc
  set channel [open $build_dir/eco_read.sdc]
  set delays [dict create]
  foreach line [split [read $channel] \n] {
    if {![regexp {^set_(input|output)_delay\s+(\S+)\s.*-max.*\[get_ports \{([^\}]+)\}\]$} $line -> direction value port]} continue
    if {![dict exists $delays $direction $port] || $value < [dict get $delays $direction $port]} {
      dict set delays $direction $port $value
    }
  }
  close $channel
  set faults {}
  foreach {pattern direction least} $final_budgets {
    set ports [lmap port [get_ports $pattern] { expr {[get_property $port direction] eq $direction ? [get_full_name $port] : [continue]} }]
    if {[llength $ports] == 0} { lappend faults "no $direction port matches $pattern" }
    foreach port $ports {
      if {![dict exists $delays $direction $port]} {
        lappend faults "$port has no $direction delay"
      } elseif {[dict get $delays $direction $port] < $least - 1e-6} {
        lappend faults "$port $direction delay [dict get $delays $direction $port] ns is below the final $least ns"
      }
    }
  }
  if {[llength $faults]} {
    puts [join $faults \n]
    error "[llength $faults] ports below their final budgets"
  }
  puts "final budgets: [join [lmap {pattern direction least} $final_budgets { string cat "$pattern $least ns" }] {, }] held"
}
