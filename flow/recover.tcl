# BUFFER REMOVAL
# The second session of the removal stage, after the clock tree's repair.
# Placement and its repairs buffer long and wide nets against slew, load and
# fan-out before the cells have settled, and the setup repair on the tree
# buffers paths for its 0.6 ns margin. A buffer goes out where every path
# through it keeps recover_slack of setup in both modes with scan_en and
# test_mode free, and its driver then meets the fan-out limit. Repair then
# gives back what slew and load need on the new nets, with the same margins
# as the clock tree's repair, and hold is repaired again. Setup is left to the
# repair on global routes: a setup repair here aims past its margin on the
# placement's wires and took back 7,000 to 8,000 um2 of cells for 2 ps. The
# log says what stayed and why.
source flow/corners.tcl
read_db $build_dir/6_cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source flow/sram_hold.tcl
source $wire_rc_script
set_dont_use $place_dont_use
source flow/recover_common.tcl
set block [ord::get_db_block]

proc cell_area {} {
  set area 0.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

# SHIFT MODE SLACK
# From the first session, on the same database.
set shift [dict create]
set channel [open $build_dir/reports/6_recover_shift.rpt]
foreach line [split [read $channel] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[llength $line] != 2} { error "buffer removal: cannot read '$line' of the shift report" }
  dict set shift [lindex $line 0] [lindex $line 1]
}
close $channel
if {[dict size $shift] == 0} { error "buffer removal: the shift report is empty" }

estimate_parasitics -placement
budgets_on_wires $::env(SDC_FILE) {estimate_parasitics -placement} {source flow/sram_hold.tcl}
set area_start [cell_area]
set wns_start [worst_slack -max]
set report [open $build_dir/reports/6_recover.rpt w]
puts $report [format "# buffer removal: start cell area %.0f um2, setup %.3f ns, hold %.3f ns fast" \
  $area_start $wns_start [worst_slack -min -corner fast]]

for {set round 1} {$round <= $recover_rounds} {incr round} {
  set reasons [dict create]
  set taken {}
  set touched [dict create]
  set rows [recover_candidates]
  unset_case_analysis [get_ports {scan_en test_mode}]
  set timed {}
  foreach row $rows {
    lassign $row name verdict
    if {$verdict eq "candidate"} {
      lappend timed [list $name [recover_slack $name]]
    } else {
      dict lappend reasons $verdict $name
    }
  }
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  # Most slack first, one buffer a net in a round.
  foreach row [lsort -real -decreasing -index 1 $timed] {
    lassign $row name slack
    set inst [$block findInst $name]
    lassign [recover_io $inst] in out
    if {$slack < $recover_slack} {
      dict lappend reasons "under the slack floor, functional mode" $name
    } elseif {![dict exists $shift $name]} {
      dict lappend reasons "not timed in shift mode" $name
    } elseif {[dict get $shift $name] < $recover_slack} {
      dict lappend reasons "under the slack floor, shift mode" $name
    } elseif {[loads $in] - 1 + [loads $out] > $recover_fanout} {
      dict lappend reasons "fan-out limit" $name
    } elseif {[dict exists $touched [$in getName]] || [dict exists $touched [$out getName]]} {
      dict lappend reasons "neighbour taken this round" $name
    } else {
      dict set touched [$in getName] 1
      dict set touched [$out getName] 1
      lappend taken $name
    }
  }
  set before [cell_area]
  if {[llength $taken]} { remove_buffers [get_cells $taken] }
  set removed [expr {$before - [cell_area]}]

  estimate_parasitics -placement
  set wns_removed [worst_slack -max]
  with_mode_pins_free { repair_design -slew_margin $repair_margin -cap_margin $capacitance_margin }
  repair_timing -hold -hold_margin $hold_margin
  estimate_parasitics -placement
  set added [expr {[cell_area] - $before + $removed}]

  puts $report [format "round %d: removed %d buffers, %.0f um2; setup %.3f ns after removal; repair gave back %.0f um2; setup %.3f ns, hold %.3f ns fast" \
    $round [llength $taken] $removed $wns_removed $added [worst_slack -max] [worst_slack -min -corner fast]]
  foreach reason [lsort [dict keys $reasons]] {
    puts $report [format "  left alone, %s: %d" $reason [llength [dict get $reasons $reason]]]
  }
  puts $report "  removed: [lsort $taken]"
  dict for {reason names} $reasons {
    puts $report "  $reason: [lsort $names]"
  }
  puts [format "buffer removal round %d: %d removed (%.0f um2), %.0f um2 given back" $round [llength $taken] $removed $added]
  if {[llength $taken] == 0} break
}

# LEGALIZE
detailed_placement -max_displacement $detail_max_displacement
check_placement -verbose
global_connect
check_supplies $power_net $ground_net

# TIMING
estimate_parasitics -placement
puts $report [format "# end: cell area %.0f um2 (%+.0f), setup %.3f ns, hold %.3f ns fast" \
  [cell_area] [expr {[cell_area] - $area_start}] [worst_slack -max] [worst_slack -min -corner fast]]
close $report
set stage recover
source flow/report_stage.tcl

write_db $build_dir/6_recover.odb
write_def $build_dir/6_recover.def
