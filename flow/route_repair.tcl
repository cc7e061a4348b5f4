source flow/corners.tcl
read_db $build_dir/6_route.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source flow/sram_hold.tcl
source $wire_rc_script
set_dont_use $place_dont_use
set block [ord::get_db_block]

# EXTRACTED WIRES
# The last slew, capacitance and hold misses show only on extracted wires, so
# they are repaired here on the routed database. A hold buffer splits a net
# and speeds up its other branches, so a round can leave new misses, and the
# repair goes on for a few rounds while any remain.
proc placed_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc extract_round {round} {
  global build_dir
  extract_corners $build_dir/6_repair_$round.spef
  budgets_on_wires $::env(SDC_FILE) [list read_corner_spefs $build_dir/6_repair_$round.spef $build_dir] {source flow/sram_hold.tcl}
}

proc repair_round {round} {
  global build_dir block extracted_margin hold_margin detail_max_displacement fill_cells power_net ground_net
  global min_signal_layer max_signal_layer layer_adjustments thread_count route_setup_margin
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [placed_state $inst]
  }

  remove_fillers
  set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  with_mode_pins_free { repair_design -slew_margin $extracted_margin -cap_margin $extracted_margin }
  # Slew buffers on a long net can cost a path its setup margin (0.2 ns on a
  # fusion lane in one round), so setup is repaired again before hold.
  repair_timing -setup -setup_margin $route_setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement -max_displacement $detail_max_displacement

  # Nets of new, resized or moved cells lose their wires and are routed again.
  set touched [dict create]
  foreach inst [$block getInsts] {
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
  puts "route repair round $round: [dict size $touched] nets routed again"
  global_route -end_incremental

  filler_placement $fill_cells
  global_connect
  check_supplies $power_net $ground_net
  check_placement -verbose
  set_thread_count $thread_count
  detailed_route -output_drc $build_dir/reports/6_repair_drc.rpt -verbose 1 -spread_off_track
}

# ROUNDS
for {set round 0} {$round <= $repair_rounds} {incr round} {
  extract_round $round
  set stage repair$round
  source flow/report_stage.tcl
  with_mode_pins_free { sta::with_output_to_variable limits { report_check_types -max_slew -max_capacitance -violators } }
  set misses 0
  foreach line [split $limits "\n"] {
    if {[string match *VIOLATED* $line]} { incr misses }
  }
  set hold [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast])}]
  puts [format "route repair round %d: hold %.3f ns, %d slew or capacitance misses" $round $hold $misses]
  if {$hold >= $hold_floor && $misses == 0} break
  if {$round == $repair_rounds} {
    puts "route repair: misses remain after $repair_rounds rounds"
    break
  }
  repair_round [expr {$round + 1}]
}

write_db $build_dir/6_repair.odb
