source flow/settings.tcl

proc fail {message} {
  puts "clock report: FAIL: $message"
  exit 1
}

set max_insertion [expr {[info exists ::env(MAX_INSERTION)] ? $::env(MAX_INSERTION) : 3.0}]
set max_skew [expr {[info exists ::env(MAX_SKEW)] ? $::env(MAX_SKEW) : 0.7}]
if {![info exists ::env(DEF_FILE)] || ![file readable $::env(DEF_FILE)]} {
  fail "no readable layout in DEF_FILE"
}

# VIEWS
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_liberty $slow_cell_lib
foreach lib $slow_macro_libs { read_liberty $lib }
if {[catch {read_def $::env(DEF_FILE)} message]} { fail "cannot read $::env(DEF_FILE): $message" }
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $wire_rc_script
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
} else {
  estimate_parasitics -placement
}

# LATENCIES
# A sink's latency is its late arrival at the slow corner, derates included.
set sinks [all_registers -clock clk_core -clock_pins]
if {[llength $sinks] == 0} { fail "clk_core reaches no register" }
set latency {}
set macros {}
set head "(clk_core ^) r "
foreach pin $sinks {
  sta::with_output_to_variable text [list report_arrival -digits 4 $pin]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    fail "no propagated arrival at [get_full_name $pin]"
  }
  set name [get_full_name $pin]
  dict set latency $name $late
  if {[get_property [get_cells -of_objects $pin] ref_name] in $sram_masters} { lappend macros $name }
}
if {[llength $macros] == 0} { fail "no SRAM clock pin among the sinks" }

set ranked [lsort -real -stride 2 -index 1 $latency]
lassign [lrange $ranked 0 1] first_pin first
lassign [lrange $ranked end-1 end] last_pin last
set insertion $last
set skew [expr {$last - $first}]
puts [format "clock report: %d sinks of clk_core, %d of them SRAM clock pins" [dict size $latency] [llength $macros]]
puts [format "  earliest %.3f ns at %s" $first $first_pin]
puts [format "  latest   %.3f ns at %s" $last $last_pin]
foreach pin [lsort $macros] {
  puts [format "  SRAM     %.3f ns at %s" [dict get $latency $pin] $pin]
}
puts [format "clock report: insertion %.3f ns (limit %.3f), skew %.3f ns (limit %.3f)" $insertion $max_insertion $skew $max_skew]

# LIMITS
set faults {}
if {$insertion > $max_insertion} { lappend faults [format "insertion %.3f ns over %.3f ns" $insertion $max_insertion] }
if {$skew > $max_skew} { lappend faults [format "skew %.3f ns over %.3f ns" $skew $max_skew] }
if {[llength $faults]} { fail [join $faults ", "] }
puts "clock report: PASS"
