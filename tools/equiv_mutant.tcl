# Arguments: the working folder, the wall budget in seconds, the thread count,
# the top module, its clocks, its resets (held low), inputs held at 0, the
# folder of the design's RTL and the folder of the changed RTL. Lists are
# quoted, for example "clk_core clk_reg".
lassign $argv work wall threads top clocks resets held golden_dir candidate_dir
source flow/settings.tcl

set golden_files [lsort [glob -nocomplain [file normalize $golden_dir]/*.v]]
set candidate_files [lsort [glob -nocomplain [file normalize $candidate_dir]/*.v]]
if {![llength $golden_files] || ![llength $candidate_files]} {
  puts stderr "equivalence not proved: no RTL in $golden_dir or $candidate_dir"
  exit 1
}

# eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the real folder with its inputs one level below.
set work [file dirname [file normalize $work/x]]
if {![string match equiv* [file tail $work]]} {
  puts stderr "equivalence not proved: the working folder $work is emptied first, so its name must start with equiv"
  exit 1
}
file delete -force $work
file mkdir $work/in
set libs [lmap lib [concat [list $slow_cell_lib] $slow_macro_libs] { file normalize $lib }]
set lib_args {}
foreach lib $libs { lappend lib_args --lib $lib }

# REFERENCE
exec gatesyn ref --top $top {*}$lib_args --threads $threads \
  --findings $work/in/ref.findings -o $work/in/ref.v {*}$golden_files >@ stdout 2>@ stderr

# CHANGED RTL
# Synthesized without the flow's constraints, since only its function counts.
# A register without a reset may power up as anything, so that synthesis
# assumes nothing that the proof should show.
exec gatesyn --top $top {*}$lib_args --threads $threads --same-polarity --unreset \
  --stages $work/in/stages -o $work/in/net.v {*}$candidate_files >@ stdout 2>@ stderr

# JOB
# Both designs start from a reset and are compared cycle by cycle at the ports,
# with the registers free and the SRAMs compared at their pins.
set channel [open $work/in/ref.findings]
set open_values [lsearch -all -inline -regexp [split [read $channel] \n] {^(x|undriven|full_case|parallel_case)\s}]
close $channel
set golden_x free
if {[llength $open_values]} {
  set golden_x dont_care
  puts "reference leaves values open, so its x is a don't care:\n  [join $open_values "\n  "]"
}
set quoted_libs [join [lmap lib $libs { string cat ' $lib ' }] ", "]
set reset_map [join [lmap port $resets { string cat "$port: 0" }] ", "]
set held_map [join [lmap port $held { string cat "$port: 0" }] ", "]
set channel [open $work/job.yaml w]
puts $channel "input_paths:"
puts $channel "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $channel "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $channel "verilog_design1_top: '$top'"
puts $channel "verilog_design2_top: '$top'"
puts $channel "liberty_files: \[$quoted_libs\]"
puts $channel "mode: reset"
puts $channel "reset: {$reset_map}"
puts $channel "reset_cycles: 4"
puts $channel "golden_x: $golden_x"
puts $channel "coarse_cells: true"
puts $channel "clock: \[[join [lmap port $clocks { string cat ' $port ' }] ", "]\]"
puts $channel "control_rule: off"
if {[llength $held]} { puts $channel "constants: {$held_map}" }
puts $channel "hints: \['in/stages'\]"
puts $channel "budget_wall_s: $wall"
puts $channel "threads: $threads"
puts $channel "report_json: report.json"
puts $channel "log_file: equiv.log"
close $channel

cd $work
set start [clock seconds]
set status [catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} result options]
set seconds [expr {[clock seconds] - $start}]
# Exit 1 is a difference that the tool found. Any other failure, a spent
# budget among them, leaves the question open.
if {$status} {
  set code [lindex [dict get $options -errorcode] end]
  if {$code eq "1"} {
    puts "designs differ after $seconds s: $candidate_dir against $golden_dir, top $top"
  } else {
    puts "equivalence not decided after $seconds s (exit $code): $candidate_dir against $golden_dir, top $top"
  }
  exit 1
}
puts "equivalence proved in $seconds s: $candidate_dir against $golden_dir, top $top"
