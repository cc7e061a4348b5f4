# Arguments: the netlist, the working folder, the wall budget in seconds, the
# lane count, the thread count, then the RTL files of the reference.
lassign $argv netlist work wall lanes threads
set netlist [file normalize $netlist]
set rtl_files [lmap file [lrange $argv 5 end] { file normalize $file }]
source flow/settings.tcl
if {![llength $rtl_files]} {
  puts stderr "equivalence not proved: no RTL files for the reference"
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
set libs [concat [list $slow_cell_lib] $slow_macro_libs]
set libs [lmap lib $libs { file normalize $lib }]

# REFERENCE
set lib_args {}
foreach lib $libs { lappend lib_args --lib $lib }
exec gatesyn ref --top $design_top {*}$lib_args -G LANES=$lanes --remove-port scan_out --threads $threads \
  --findings $work/in/ref.findings -o $work/in/ref.v {*}$rtl_files >@ stdout 2>@ stderr

# NETLIST
# The scan outputs leave the copy of the netlist as they left the reference.
set channel [open $netlist]
set text [read $channel]
close $channel
regsub {,\s*scan_out\)} $text ")" text
regsub -line {^(\s*)output\s+(\[7:0\]\s+)?scan_out;} $text {\1wire \2scan_out;} text
set channel [open $work/in/net.v w]
puts -nonewline $channel $text
close $channel

# JOB
# The project's job with its own thread count. An x that the reference leaves
# open is a don't care, as in the netlist check.
set channel [open $work/in/ref.findings]
set open_values [lsearch -all -inline -regexp [split [read $channel] \n] {^(x|undriven|full_case|parallel_case)\s}]
close $channel
set golden_x free
if {[llength $open_values]} {
  set golden_x dont_care
  puts "reference leaves values open, so its x is a don't care:\n  [join $open_values "\n  "]"
}
set stages [file join [file dirname $netlist] synth_stages]
set hints {}
if {[file isdirectory $stages]} {
  file copy $stages $work/in/stages
  set hints 'in/stages'
}
set channel [open tools/equiv_job.yaml]
set job [read $channel]
close $channel
set job [string map [list @TOP@ $design_top @LIBERTY@ [join [lmap lib $libs { string cat ' $lib ' }] ", "] \
  @HINTS@ $hints @WALL@ $wall @GOLDEN_X@ $golden_x] $job]
regsub -line {^threads:.*$} $job "threads: $threads" job
set channel [open $work/job.yaml w]
puts -nonewline $channel $job
close $channel

cd $work
set start [clock seconds]
set status [catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} result options]
set seconds [expr {[clock seconds] - $start}]
if {$status} {
  puts stderr "equivalence not proved after $seconds s: $result"
  exit 1
}
puts "equivalence proved in $seconds s: $netlist against [llength $rtl_files] RTL files"
