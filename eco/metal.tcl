source flow/corners.tcl
source eco/metal_patch.tcl
set start [clock seconds]
set base_dir $::env(BASE_DIR)
set patch_file $::env(METAL_PATCH)
if {[info exists ::env(ROUTER_THREADS)] && $::env(ROUTER_THREADS) ne ""} {
  set thread_count $::env(ROUTER_THREADS)
}
set_thread_count $thread_count
file mkdir $build_dir/reports
set metal_report $build_dir/reports/metal_eco.rpt
file delete $metal_report

read_db $base_dir/6_final.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $wire_rc_script
set block [ord::get_db_block]

# PATCH
set edits [check_patch [read_patch $patch_file]]
puts "metal ECO: [llength $edits] pin changes in $patch_file pass their checks"

# BEFORE
read_corner_spefs $base_dir/6_final.spef $build_dir
budgets_on_wires $::env(SDC_FILE) [list read_corner_spefs $base_dir/6_final.spef $build_dir]
set slack_before [corner_slacks]
set moved_pins {}
set pin_slacks [dict create]
foreach edit $edits {
  set iterm [lindex $edit 0]
  if {[string match spare_* [[$iterm getInst] getName]]} continue
  lappend moved_pins $iterm
  dict set pin_slacks [pin_name $iterm] [pin_slacks $iterm]
}
set cells_before [cell_state]
set wires_before [wire_state]

# CONNECT
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set touched [apply_patch $edits]

# Changed nets lose their wires, so that the incremental global route and the
# detailed route take them again.
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "metal ECO: [dict size $touched] nets routed again: [join [lsort [dict keys $touched]] {, }]"
global_route -end_incremental

# DETAILED ROUTE
set_thread_count $thread_count
detailed_route -output_drc $build_dir/reports/metal_route_drc.rpt -verbose 1 -spread_off_track

# A hook may edit the routed database ahead of the checks, as the bad cases do.
if {[info exists ::env(METAL_ROUTE_HOOK)] && $::env(METAL_ROUTE_HOOK) ne ""} {
  source $::env(METAL_ROUTE_HOOK)
}

# CHECKS
# Nothing but metal and vias may differ from the start.
set faults [cell_changes $cells_before [cell_state]]
if {[llength $faults]} {
  puts [join [lrange $faults 0 19] \n]
  error "metal ECO: cells added, removed, moved or resized after routing: [llength $faults]"
}
puts "metal ECO: [dict size $cells_before] cells kept their masters, places and orientations"

drt::check_drc -output_file $build_dir/reports/metal_drc.rpt
set channel [open $build_dir/reports/metal_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
if {$violations} { error "metal ECO: DRC violations after routing: $violations, see $build_dir/reports/metal_drc.rpt" }

set antenna_faults [check_antennas -report_file $build_dir/reports/metal_antenna.rpt]
if {$antenna_faults} { error "metal ECO: antenna violations after routing: $antenna_faults, see $build_dir/reports/metal_antenna.rpt" }

foreach net [dict values $touched] {
  if {[llength [$net getITerms]] > 1 && [$net getWire] eq "NULL"} { error "metal ECO: net [$net getName] has no wire after routing" }
}
foreach edit $edits {
  lassign $edit iterm net_name
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ne $net_name} {
    error "metal ECO: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not on $net_name after routing"
  }
}
global_connect
check_supplies $power_net $ground_net

# The database and DEF are written before extraction, which drops the router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# AFTER
extract_corners $build_dir/6_final.spef
budgets_on_wires $::env(SDC_FILE) [list read_corner_spefs $build_dir/6_final.spef $build_dir]
set stage metal
source flow/report_stage.tcl
set slack_after [corner_slacks]
set rerouted [nets_rerouted $wires_before [wire_state]]
set pin_lines {}
foreach iterm $moved_pins {
  lassign [dict get $pin_slacks [pin_name $iterm]] setup_before hold_before
  lassign [pin_slacks $iterm] setup_after hold_after
  lappend pin_lines "[pin_name $iterm]: setup $setup_before to $setup_after ns, hold $hold_before to $hold_after ns"
}

# REPORT
set lines [list \
  "patch: $patch_file, [llength $edits] pin changes on [dict size $touched] nets" \
  "base: $base_dir/6_final.odb" \
  "nets rerouted: $rerouted, of which [dict size $touched] by the patch" \
  "cells: [dict size $cells_before], none added, removed, moved or resized" \
  "drc: 0 violations, antenna: 0 violations" \
  [format "slack before: setup %.3f ns slow, %.3f ns fast, hold %.3f ns slow, %.3f ns fast" {*}$slack_before] \
  [format "slack after: setup %.3f ns slow, %.3f ns fast, hold %.3f ns slow, %.3f ns fast" {*}$slack_after] \
  {*}$pin_lines \
  "run time: [expr {[clock seconds] - $start}] s"]
set channel [open $metal_report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
