# Slow corner, ideal clocks, with the SDC's derates and uncertainty. Scan flops
# and clock gates are timed as placed.
set report $build_dir/reports/5_timing.rpt
set block [ord::get_db_block]
set gates [get_cells -quiet -filter "ref_name == $clock_gate_cell" *]
set scan_masters [dict values $scan_flop_map]
set scan_flops [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] in $scan_masters ? $inst : [continue]} }]

set cell_area 0.0
set macro_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

set wns [worst_slack -max]
set tns [total_negative_slack -max]
set hold [worst_slack -min]
set summary [format "wns %.3f ns, tns %.1f ns, hold %.3f ns, cells %d, cell area %.0f um2, utilization %.1f %%, scan flops %d, clock gates %d" \
  $wns $tns $hold [llength [$block getInsts]] $cell_area $utilization [llength $scan_flops] [llength $gates]]
puts "placed: $summary"

set channel [open $report w]
puts $channel "placed: $summary\n"
close $channel
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 3 -sort_by_slack -format full_clock_expanded -digits 3 >> $report
if {[llength $gates]} {
  report_checks -path_delay max -to [get_pins -of_objects $gates -filter "name == GATE"] -digits 3 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_tns -digits 3 >> $report
report_wns -digits 3 >> $report

set channel [open $build_dir/reports/5_metrics.tcl w]
puts $channel [list set placed_wns $wns]
puts $channel [list set placed_tns $tns]
puts $channel [list set placed_hold $hold]
puts $channel [list set placed_utilization $utilization]
puts $channel [list set placed_cell_area $cell_area]
close $channel
