source flow/corners.tcl
read_db $build_dir/6_final.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $wire_rc_script
set east_dir $build_dir/east
file mkdir $east_dir

# FINAL BUDGETS
# The ECO's budgets replace the base ones on the corrected-data bus. The read
# channel closes at 4.2 ns in the base already.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set cd_outputs [get_ports {cd_valid cd_data[*] cd_status[*]}]
set_output_delay {*}$core_clock -max 4.0 $cd_outputs
set_input_delay {*}$core_clock -max 4.0 [get_ports cd_ready]

proc worst {args} {
  set paths [find_timing_paths {*}$args -path_delay max -corner slow -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} { error "no path $args" }
  return [get_property [lindex $paths 0] slack]
}

proc report_budgets {label} {
  global east_dir cd_outputs
  set figures [list \
    cd_out [worst -to $cd_outputs] \
    cd_ready [worst -from [get_ports cd_ready]] \
    rc_in [worst -from [get_ports {rc_valid rc_data[*] rc_rel[*] rc_anchor[*] rc_pass[*] rc_first rc_last rc_final}]] \
    rc_ready [worst -to [get_ports rc_ready]] \
    setup [worst_slack -max -corner slow] \
    hold [worst_slack -min -corner fast]]
  set line [format "%s: cd_* out %.3f ns, cd_ready %.3f ns, rc_* in %.3f ns, rc_ready %.3f ns, setup %.3f ns, hold %.3f ns" \
    $label {*}[dict values $figures]]
  puts $line
  set channel [open $east_dir/budgets.rpt a]
  puts $channel $line
  close $channel
  report_checks -to $cd_outputs -path_delay max -corner slow -format full_clock_expanded -fields {slew cap} -digits 3 \
    > $east_dir/${label}_cd_out.rpt
  report_checks -from [get_ports cd_ready] -path_delay max -corner slow -format full_clock_expanded -fields {slew cap} -digits 3 \
    > $east_dir/${label}_cd_ready.rpt
}

# BASE PINS
file delete $east_dir/budgets.rpt
read_spef -corner slow $build_dir/6_final.spef
read_spef -corner fast $build_dir/6_final.spef
report_budgets north

# EAST PIN PLAN
# The bus turns round the north-east corner in the order it has on the north
# edge, so that its east end comes out at the top of the free span.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set east_x [expr {double([$die xMax]) / $dbu}]
set east_top [expr {double([[$block getCoreArea] yMax]) / $dbu - $north_pin_margin}]
set east_bottom [expr {$east_top - $east_pin_span}]
set bus {}
foreach bterm [$block getBTerms] {
  if {![string match cd_* [$bterm getName]]} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  lappend bus [list [$bterm getName] [$box xMin]]
}
set bus [lsort -integer -decreasing -index 1 $bus]
set pitch [expr {($east_top - $east_bottom) / [llength $bus]}]
set y [expr {$east_top - $pitch / 2}]

global_route -start_incremental
foreach pin $bus {
  set name [lindex $pin 0]
  set track [expr {round($y / [lindex $track_pitch 1]) * [lindex $track_pitch 1]}]
  place_pin -pin_name $name -layer $horizontal_pin_layer -location [list $east_x $track] \
    -pin_size [list $pin_depth $pin_width] -force_to_die_boundary
  set net [[$block findBTerm $name] getNet]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  set y [expr {$y - $pitch}]
}
global_route -end_incremental

set_thread_count $thread_count
detailed_route -output_drc $east_dir/route_drc.rpt -verbose 1 -spread_off_track
write_db $east_dir/6_east.odb

# EAST PINS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $east_dir/6_east.spef
read_spef -corner slow $east_dir/6_east.spef
read_spef -corner fast $east_dir/6_east.spef
report_budgets east
