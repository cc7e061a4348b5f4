package require cmdline
package require json

set options {
  {work.arg      ""   "working folder, emptied first, name starting with equiv"}
  {wall.arg      1800 "wall budget in seconds"}
  {threads.arg   4    "thread count"}
  {top.arg       ""   "top module"}
  {params.arg    ""   "top parameters as NAME=VALUE"}
  {clocks.arg    ""   "clocks"}
  {resets.arg    ""   "resets, held low"}
  {zeros.arg     ""   "inputs held at 0"}
  {ones.arg      ""   "inputs held at 1"}
  {remove.arg    ""   "outputs taken off both designs"}
  {golden.arg    ""   "folder of the golden RTL"}
  {candidate.arg ""   "folder of the candidate RTL"}
}
set usage "tclsh tools/equiv_change.tcl options ?shared files?"
if {[catch {array set arg [cmdline::getoptions argv $options $usage]} message]} {
  puts stderr $message
  exit 1
}
set shared_files [lmap file $argv { file normalize $file }]
source flow/settings.tcl

set golden_files [lsort [glob -nocomplain [file normalize $arg(golden)]/*.v]]
set candidate_files [lsort [glob -nocomplain [file normalize $arg(candidate)]/*.v]]
if {![llength $golden_files] || ![llength $candidate_files] || $arg(top) eq ""} {
  puts stderr "equivalence not decided: no top, or no RTL in '$arg(golden)' or '$arg(candidate)'"
  exit 1
}
foreach file $shared_files {
  if {![file isfile $file]} {
    puts stderr "equivalence not decided: $file is missing"
    exit 1
  }
}

# eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the real folder with its inputs one level below.
set work [file dirname [file normalize $arg(work)/x]]
if {![string match equiv* [file tail $work]]} {
  puts stderr "equivalence not decided: the working folder $work is emptied first, so its name must start with equiv"
  exit 1
}
file delete -force $work
file mkdir $work/in
set libs [lmap lib [concat [list $slow_cell_lib] $slow_macro_libs] { file normalize $lib }]
set lib_args {}
foreach lib $libs { lappend lib_args --lib $lib }
set param_args {}
foreach param $arg(params) { lappend param_args -G $param }
set remove_args {}
foreach port $arg(remove) { lappend remove_args --remove-port $port }

# REFERENCE
exec gatesyn ref --top $arg(top) {*}$lib_args {*}$param_args {*}$remove_args --threads $arg(threads) \
  --findings $work/in/ref.findings -o $work/in/ref.v {*}$golden_files {*}$shared_files >@ stdout 2>@ stderr

# CANDIDATE
# Synthesized by flags without constraints, as only its function counts, and
# with no power-up value assumed for a register that has no reset.
exec gatesyn --top $arg(top) {*}$lib_args {*}$param_args --threads $arg(threads) --same-polarity --unreset \
  --stages $work/in/stages -o $work/in/synth.v {*}$candidate_files {*}$shared_files >@ stdout 2>@ stderr

# The outputs taken off the reference leave a copy of the netlist as well.
set channel [open $work/in/synth.v]
set text [read $channel]
close $channel
foreach port $arg(remove) {
  set count [regsub -all "(\\(|,)\\s*$port\\s*\\)" $text ")" text]
  incr count [regsub -line "^(\\s*)output\\s+(\\\[\[0-9\]+:0\\\]\\s+)?$port;" $text "\\1wire \\2$port;" text]
  if {$count != 2} {
    puts stderr "equivalence not decided: output $port not found once in the candidate's port list and declarations"
    exit 1
  }
}
set channel [open $work/in/net.v w]
puts -nonewline $channel $text
close $channel

# JOB
# Both designs start from a reset held for 4 ticks and are compared cycle by
# cycle at the ports. The resets are free after that, the registers are free
# and the SRAMs are compared at their pins.
set channel [open $work/in/ref.findings]
set open_values [lsearch -all -inline -regexp [split [read $channel] \n] {^(x|undriven|full_case|parallel_case)\s}]
close $channel
set golden_x free
if {[llength $open_values]} {
  set golden_x dont_care
  puts "reference leaves values open, so its x is a don't care:\n  [join $open_values "\n  "]"
}
set held {}
foreach port $arg(zeros) { lappend held "$port: 0" }
foreach port $arg(ones) { lappend held "$port: 1" }
set channel [open $work/job.yaml w]
puts $channel "input_paths:"
puts $channel "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $channel "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $channel "verilog_design1_top: '$arg(top)'"
puts $channel "verilog_design2_top: '$arg(top)'"
puts $channel "liberty_files: \[[join [lmap lib $libs { string cat ' $lib ' }] ", "]\]"
puts $channel "mode: reset"
puts $channel "reset: {[join [lmap port $arg(resets) { string cat "$port: 0" }] ", "]}"
puts $channel "reset_cycles: 4"
puts $channel "golden_x: $golden_x"
puts $channel "coarse_cells: true"
puts $channel "clock: \[[join [lmap port $arg(clocks) { string cat ' $port ' }] ", "]\]"
puts $channel "control_rule: off"
if {[llength $held]} { puts $channel "constants: {[join $held ", "]}" }
puts $channel "hints: \['in/stages'\]"
puts $channel "budget_wall_s: $arg(wall)"
puts $channel "threads: $arg(threads)"
puts $channel "report_json: report.json"
puts $channel "log_file: equiv.log"
close $channel

cd $work
set start [clock seconds]
set status [catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} result options]
set seconds [expr {[clock seconds] - $start}]
set what [string trim "$arg(candidate) against $arg(golden), top $arg(top) [join $arg(params)]"]

# Exit 1 is a difference that the tool found, and the report names where.
# Any other failure, a spent budget among them, leaves the question open.
if {$status} {
  set code [lindex [dict get $options -errorcode] end]
  if {$code eq "1"} {
    set where "no report"
    if {![catch {open report.json} channel]} {
      set report [json::json2dict [read $channel]]
      close $channel
      if {[dict exists $report why]} { set where [dict get $report why] }
    }
    puts "designs differ after $seconds s: $what"
    puts "first difference: $where"
  } else {
    puts "equivalence not decided after $seconds s (exit $code): $what"
  }
  exit 1
}
puts "equivalence proved in $seconds s: $what"
