# Setup at the slow corner and hold at both, with propagated clocks.
set report $build_dir/reports/6_${stage}_timing.rpt
set block [ord::get_db_block]

set cell_area 0.0
set cells 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
}

set wns [worst_slack -max -corner slow]
set tns [total_negative_slack -max -corner slow]
set hold_slow [worst_slack -min -corner slow]
set hold_fast [worst_slack -min -corner fast]
set summary [format "%s: wns %.3f ns, tns %.1f ns, hold %.3f ns slow, %.3f ns fast, cells %d, cell area %.0f um2" \
  $stage $wns $tns $hold_slow $hold_fast $cells $cell_area]
puts $summary

set channel [open $report w]
puts $channel "$summary\n"
close $channel
report_clock_latency -digits 3 >> $report
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 3 >> $report
report_checks -path_delay min -corner slow -group_path_count 2 -sort_by_slack -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set channel [open $build_dir/reports/6_${stage}_metrics.tcl w]
foreach name {wns tns hold_slow hold_fast cells cell_area} {
  puts $channel [list set ${stage}_$name [set $name]]
}
close $channel
