# Arguments: the old netlist, the new netlist, the working folder, the thread
# count. Both netlists are compared register by register, and every register
# or output whose next state differs is listed. Exit 0 lists differences, and
# any other outcome of the tool is a failure, since equal netlists would mean
# that the change did not reach synthesis.
lassign $argv old new work threads
source flow/settings.tcl
set work [file dirname [file normalize $work/x]]
if {![string match diff* [file tail $work]]} {
  puts stderr "netlist diff: the working folder $work is emptied first, so its name must start with diff"
  exit 1
}
file delete -force $work
file mkdir $work/in
file copy [file normalize $old] $work/in/old.v
file copy [file normalize $new] $work/in/new.v
set lib_args {}
foreach lib [concat [list $slow_cell_lib] $slow_macro_libs] { lappend lib_args --lib [file normalize $lib] }

cd $work
set status [catch {exec eqcheck in/old.v in/new.v --top $design_top {*}$lib_args --paired \
  --clock clk_core --clock clk_reg --const scan_en=0 --threads $threads --report report.json --log diff.log --wall 1800} result]
set code [expr {$status ? [lindex $::errorCode 2] : 0}]
if {$code != 1} {
  puts stderr "netlist diff: the tool ended with exit $code, not with a list of differences\n$result"
  exit 1
}

package require json
set channel [open report.json]
set report [json::json2dict [read $channel]]
close $channel
set diagnosis [dict get $report diagnosis]
if {![llength [dict get $diagnosis failing]]} {
  puts stderr "netlist diff: the tool found a difference but listed none"
  exit 1
}
foreach point [dict get $diagnosis failing] {
  set leaves [lsort [lmap leaf [dict keys [dict get $point leaves]] { regsub {:q$} $leaf {} }]]
  puts "[dict get $point golden]: old [lindex [dict get $point values] 0], new [lindex [dict get $point values] 1] in the witness"
  puts "  cone inputs: [join $leaves {, }]"
}
puts "netlist diff: [llength [dict get $diagnosis failing]] points differ of [dict get $report comparison compare_points_compared]"
# The tool may stop its search after the first differences, so the list is
# complete only where it says so. A patch that mends these points alone and
# proves equal to the new RTL shows that nothing else changed.
if {[dict get $report comparison differences_truncated] || [dict get $diagnosis undecided] != 0} {
  puts "netlist diff: the list may be incomplete ([dict get $diagnosis undecided] points were not searched after the first differences)"
}
