# Setup slack at the slow corner and hold slack at the fast corner of named
# register data pins, on a final DEF with given parasitics per corner.
source flow/corners.tcl

proc fail {text} {
  puts "endpoint slack: FAIL, $text"
  exit 1
}

foreach name {DEF_FILE SDC_FILE SPEF_SLOW SPEF_FAST ENDPOINTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach name {DEF_FILE SDC_FILE SPEF_SLOW SPEF_FAST} {
  if {![file readable $::env($name)]} { fail "cannot read $::env($name)" }
}
read_def $::env(DEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)

# SLACKS
foreach name $::env(ENDPOINTS) {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} { fail "no pin $name" }
  set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -corner slow] 0] slack]
  set hold [get_property [lindex [find_timing_paths -to $pin -path_delay min -corner fast] 0] slack]
  if {$setup eq "" || $hold eq ""} { fail "no timed path to $name" }
  puts [format "endpoint %s: setup %.3f ns slow, hold %.3f ns fast" $name $setup $hold]
}
