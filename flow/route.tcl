source flow/corners.tcl
read_db $build_dir/6_recover.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source flow/sram_hold.tcl
source $wire_rc_script
set_dont_use $place_dont_use

# GLOBAL ROUTE
# Metal2 and Metal3 keep room for pin access, which halves the detailed route.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/reports/6_congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
budgets_on_wires $::env(SDC_FILE) {estimate_parasitics -global_routing} {source flow/sram_hold.tcl}
# Sign-off extracts with maximum RC, about 12% over the flow's nominal wires.
global_route -start_incremental
with_mode_pins_free { repair_design -slew_margin $repair_margin -cap_margin $capacitance_margin }

# A setup repair here sizes the whole block, and with buffers it resized 720
# cells and added 1,001 buffers to mend three endpoints 0.2 ns short on
# release 2.3's layout, after which the faster paths took 814 hold buffers,
# 20,000 um2 in all. Sizing alone is left to it, and a layout that meets
# setup is not repaired.
if {[worst_slack -max] < 0} {
  repair_timing -setup -skip_buffering
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement $detail_max_displacement
global_route -end_incremental

# ANTENNAS
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose

# JUDGEMENT
# Detailed routing starts only on a tree and global route that nearly meet timing.
estimate_parasitics -global_routing
set stage grt
source flow/report_stage.tcl
if {$wns < -$route_start_slack || $hold_fast < -$route_start_slack} {
  error [format "global route misses timing by more than %.2f ns (setup %.3f, hold %.3f), detailed route not started" \
    $route_start_slack $wns $hold_fast]
}

# FILL
# Fill cells only, placed before the detailed route so that it sees them.
filler_placement $fill_cells
global_connect
check_supplies $power_net $ground_net

# DETAILED ROUTE
# The SRAM pins lie off the 0.48 um track grid, so wires may leave the tracks.
set_thread_count $thread_count
detailed_route -output_drc $build_dir/reports/6_route_drc.rpt -verbose 1 -spread_off_track

write_db $build_dir/6_route.odb
write_def $build_dir/6_route.def
