source flow/corners.tcl
source eco/settings.tcl
source eco/common.tcl
read_db $build_dir/eco_pins.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source flow/sram_hold.tcl
source $wire_rc_script
set_dont_use $place_dont_use
source $build_dir/base_cells.tcl
hold_clock_tree

# EXTRACTED WIRES
# The moved bus is repaired on extracted wires as the base was, but only new
# and resized cells may move, and the clock tree stays as built.
proc extract_round {round} {
  global build_dir
  extract_corners $build_dir/eco_repair_$round.spef
  budgets_on_wires $::env(SDC_FILE) [list read_corner_spefs $build_dir/eco_repair_$round.spef $build_dir] {source flow/sram_hold.tcl}
}

proc repair_round {round} {
  global build_dir extracted_margin hold_margin detail_max_displacement fill_cells power_net ground_net
  global min_signal_layer max_signal_layer layer_adjustments thread_count route_setup_margin
  set before [snapshot]

  remove_fillers
  set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  with_mode_pins_free { repair_design -slew_margin $extracted_margin -cap_margin $extracted_margin }
  repair_timing -setup -setup_margin $route_setup_margin
  repair_timing -hold -hold_margin $hold_margin
  legalize_changed $before $detail_max_displacement
  puts "eco repair round $round: [unroute_changed $before] nets routed again"
  global_route -end_incremental

  filler_placement $fill_cells
  global_connect
  check_supplies $power_net $ground_net
  check_placement -verbose
  set_thread_count $thread_count
  detailed_route -output_drc $build_dir/reports/eco_repair_drc.rpt -verbose 1 -spread_off_track
}

# ROUNDS
for {set round 0} {$round <= $eco_repair_rounds} {incr round} {
  extract_round $round
  set stage eco_repair$round
  source flow/report_stage.tcl
  report_budgets repair$round
  report_disturbance repair$round $base_cells
  with_mode_pins_free { sta::with_output_to_variable limits { report_check_types -max_slew -max_capacitance -violators } }
  set misses 0
  foreach line [split $limits "\n"] {
    if {[string match *VIOLATED* $line]} { incr misses }
  }
  set hold [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast])}]
  set setup [worst_slack -max -corner slow]
  set bus [expr {min([worst_slack_of -to [get_ports {cd_valid cd_data[*] cd_status[*]}]], [worst_slack_of -from [get_ports cd_ready]])}]
  puts [format "eco repair round %d: setup %.3f ns, moved bus %.3f ns, hold %.3f ns, %d slew or capacitance misses" \
    $round $setup $bus $hold $misses]

  # The moved bus's paths are new, so they are held to the margin that the
  # base's paths met in its own repair on extracted wires.
  if {$setup >= 0 && $bus >= $route_setup_margin && $hold >= $hold_floor && $misses == 0} break
  if {$round == $eco_repair_rounds} {
    puts "eco repair: misses remain after $eco_repair_rounds rounds"
    break
  }
  repair_round [expr {$round + 1}]
}

write_db $build_dir/eco_repair.odb
