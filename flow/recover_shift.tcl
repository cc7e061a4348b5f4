# BUFFER REMOVAL, SHIFT MODE
# The first session of the removal stage: the clock tree's database in the
# shift mode, with scan_en and test_mode free, and the worst setup slack
# through each candidate buffer, for the second session to read. One mode a
# session, as the timer holds one set of constraints.
source flow/corners.tcl
read_db $build_dir/6_cts.odb
set ::clock_tree_built 1
read_constraints $::env(SHIFT_SDC_FILE)
source $wire_rc_script
source flow/recover_common.tcl
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
budgets_on_wires $::env(SHIFT_SDC_FILE) {estimate_parasitics -placement} {unset_case_analysis [get_ports {scan_en test_mode}]}

set channel [open $build_dir/reports/6_recover_shift.rpt w]
puts $channel "# shift mode, scan_en and test_mode free: buffer, worst setup slack through it (ns) or the reason it stays"
set count 0
foreach row [recover_candidates] {
  lassign $row name verdict
  if {$verdict eq "candidate"} {
    puts $channel [format "%s %.4f" $name [recover_slack $name]]
    incr count
  } else {
    puts $channel "$name {$verdict}"
  }
}
puts $channel [format "# worst setup %.4f ns, hold %.4f ns" [worst_slack -max] [worst_slack -min]]
close $channel
puts "buffer removal, shift mode: $count candidates timed"
