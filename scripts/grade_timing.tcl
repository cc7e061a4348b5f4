# Timing of a final layout at a given core period, on the parasitics of a
# sign-off run: setup misses at the slow corner and hold misses at the fast
# corner, counted by the class of their path, the worst path of each class,
# and the data nets with the slowest transitions.
#
# DEF_FILE, SDC_FILE, SPEF_SLOW and SPEF_FAST name the inputs (SPEF_NOMINAL, see
# below, may stand for the last two); CORE_PERIOD is
# read by the SDC. REPORT_DIR receives grade_paths.rpt with the worst path of
# each class. WINDOW (ns, default 1.0) bounds the slack of the paths read, and
# SLEW_FLOOR (ns, default 0.6) is the transition above which data nets are
# listed. With SETUP_TARGET (ns) the run fails, after its reports, when the
# setup WNS at the slow corner is below it.
source flow/corners.tcl

proc fail {text} {
  puts "grade timing: FAIL, $text"
  exit 1
}

# SPEF_NOMINAL in place of the two names a flow's own nominal extraction, read
# at each corner's capacitance as the flow reads it.
set nominal [expr {[info exists ::env(SPEF_NOMINAL)] && $::env(SPEF_NOMINAL) ne ""}]
set inputs [expr {$nominal ? {DEF_FILE SDC_FILE SPEF_NOMINAL} : {DEF_FILE SDC_FILE SPEF_SLOW SPEF_FAST}}]
foreach name [concat $inputs REPORT_DIR CORE_PERIOD] {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach name $inputs {
  if {![file readable $::env($name)]} { fail "cannot read $::env($name)" }
}
set slew_floor [expr {[info exists ::env(SLEW_FLOOR)] ? $::env(SLEW_FLOOR) : 0.6}]
file mkdir $::env(REPORT_DIR)

read_def $::env(DEF_FILE)
set ::clock_tree_built 1
proc read_parasitics {} {
  if {$::nominal} {
    read_corner_spefs $::env(SPEF_NOMINAL) $::env(REPORT_DIR)
  } else {
    read_spef -corner slow $::env(SPEF_SLOW)
    read_spef -corner fast $::env(SPEF_FAST)
  }
}

# The port budgets' register is picked on the extracted tree, and the loads
# are timed once the parasitics are read again.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_parasitics
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_parasitics
set period [get_property [get_clocks clk_core] period]
if {abs($period - $::env(CORE_PERIOD)) > 0.0005} { fail "clk_core period $period, not $::env(CORE_PERIOD)" }

# CLASSES
# In order; the first class whose pattern matches the path's start and end
# points takes it. Ports and crossings come first, then the SRAMs' own paths,
# then the unit that holds the endpoint.
proc path_class {start end start_clock end_clock} {
  if {$start_clock ne $end_clock} { return crossing }
  if {[string first / $start] < 0 || [string first / $end] < 0} { return port }
  if {[string match *u_macro/* $end]} { return sram_input }
  if {[string match *u_macro/* $start]} { return sram_read }
  if {[regexp {^u_(pass[0-9]|bank[0-9])\.read_} $start]
      && ([string match u_fuse.* $end] || [string match u_c2.* $end])} { return capture_to_fuse_c2 }
  if {[string match u_fuse.* $end]} { return fusion }
  if {[string match u_c1.u_kes.* $end]} { return c1_key_equation }
  if {[string match u_c2.* $end]} { return c2 }
  if {[string match u_iter.* $end]} { return iteration_control }
  return other
}
set classes {crossing port sram_input sram_read capture_to_fuse_c2 fusion c1_key_equation c2 iteration_control other}

proc clock_name {path property} {
  set clock [get_property $path $property]
  if {$clock eq "" || $clock eq "NULL"} { return none }
  return [get_name $clock]
}

# For each class: misses, their total slack, the worst slack and its start
# and end points. Endpoints within WINDOW ns of a miss are read, so that a
# class that meets timing still shows its worst path.
set window [expr {[info exists ::env(WINDOW)] ? $::env(WINDOW) : 1.0}]
proc tally {delay corner} {
  global classes window
  set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 500000 \
    -endpoint_path_count 1 -slack_max $window -unique_paths_to_endpoint]
  set result [dict create]
  foreach class $classes { dict set result $class [list 0 0.0 "" "" ""] }
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set class [path_class $start $end [clock_name $path startpoint_clock] [clock_name $path endpoint_clock]]
    lassign [dict get $result $class] count total worst worst_start worst_end
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_start $start
      set worst_end $end
    }
    if {$slack < 0} {
      incr count
      set total [expr {$total + $slack}]
    }
    dict set result $class [list $count $total $worst $worst_start $worst_end]
  }
  return $result
}

proc class_rows {title result} {
  global classes
  puts $title
  puts [format "  %-20s %6s %9s %9s  %s" class misses tns_ns worst_ns "worst endpoint (above: no endpoint within $::window ns)"]
  set all 0
  foreach class $classes {
    lassign [dict get $result $class] count total worst start end
    set shown [expr {$worst ne "" ? [format %.3f $worst] : "above"}]
    puts [format "  %-20s %6d %9.3f %9s  %s" $class $count $total $shown $end]
    incr all $count
  }
  puts [format "  %-20s %6d" all $all]
}

set setup [tally max slow]
set hold [tally min fast]
puts [format "grade timing at %.3f ns: setup WNS %.3f ns, TNS %.3f ns (slow); hold WNS %.3f ns (fast), %.3f ns (slow)" \
  $period [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
  [worst_slack -min -corner fast] [worst_slack -min -corner slow]]
class_rows "setup misses at the slow corner by class" $setup
class_rows "hold misses at the fast corner by class" $hold

# WORST PATH OF EACH CLASS
set report [open $::env(REPORT_DIR)/grade_paths.rpt w]
close $report
foreach class $classes {
  lassign [dict get $setup $class] count total worst start end
  if {$worst eq ""} continue
  set from [expr {[string first / $start] < 0 ? [get_ports $start] : [get_pins $start]}]
  set to [expr {[string first / $end] < 0 ? [get_ports $end] : [get_pins $end]}]
  sta::with_output_to_variable text {
    report_checks -path_delay max -corner slow -from $from -to $to \
      -fields {slew cap fanout input_pins} -digits 3 -format full_clock_expanded
  }
  set report [open $::env(REPORT_DIR)/grade_paths.rpt a]
  puts $report [format "=== class %s: %d setup misses, worst slack %.3f ns at %s" $class $count $worst $end]
  puts $report $text
  close $report
}

# SLOW DATA NETS
# Every net that carries no clock, with the slowest transition at its driver
# or loads at the slow corner above the floor, slowest first.
set rows {}
set corner [sta::find_corner slow]
foreach net [get_nets *] {
  set pins [get_pins -quiet -of_objects $net]
  set driver ""
  set slew 0.0
  set clock 0
  foreach pin $pins {
    if {[get_property $pin is_clock]} { set clock 1; break }
    if {[get_property $pin direction] eq "output"} { set driver $pin }
    set value [get_property $pin slew_max]
    if {$value ne "" && $value > $slew} { set slew $value }
  }
  if {$clock || $driver eq "" || $slew < $slew_floor} continue
  set cell [get_property [get_cells -of_objects $driver] ref_name]
  set cap [expr {[$net capacitance $corner max] * 1e12}]
  lappend rows [list $slew $cap [get_full_name $driver] $cell [get_full_name $net]]
}
puts "data nets with a transition above $slew_floor ns at the slow corner: [llength $rows]"
foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 29] {
  lassign $row slew cap driver cell net
  puts [format "  %.3f ns  %.3f pF  %-18s %s -> %s" $slew $cap $cell $driver $net]
}

# SRAMS
# For each macro: the worst read path into its capture registers, the worst
# setup and fast-corner hold slack at its inputs, and the clock lead, which is
# the mean clock arrival at its capture registers less the arrival at its own
# clock pin, at the slow corner, and the loads on its outputs that are not
# registers (buffers, inverters or logic).
proc capture_flops {pin} {
  set flops {}
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { return {} }
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    if {[get_property $cell is_sequential]} {
      lappend flops $cell
    } elseif {[string match sg13g2_buf_* [get_property $cell ref_name]]} {
      set flops [concat $flops [capture_flops [get_pins -of_objects $cell -filter "direction == output"]]]
    }
  }
  return $flops
}
proc slack_of {paths} {
  if {[llength $paths] == 0} { return "-" }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}
puts "SRAM paths at the slow corner (setup) and the fast corner (hold), and the clock lead"
puts [format "  %-24s %8s %8s %8s %8s %8s %6s" macro read_ns in_ns in_hold clock_ns lead_ns gates]
set macros {}
foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13*" *] { lappend macros [get_full_name $cell] }
if {[llength $macros] != 12} { fail "[llength $macros] SRAMs, not 12" }
foreach macro [lsort $macros] {
  set clock_pin [get_pins $macro/A_CLK]
  set arrival [get_property $clock_pin arrival_max_rise]
  set flops {}
  set buffers 0
  foreach out [get_pins -quiet $macro/A_DOUT*] {
    set found [capture_flops $out]
    set flops [concat $flops $found]
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $out] -filter "direction == input"] {
      if {![get_property [get_cells -of_objects $load] is_sequential]} { incr buffers }
    }
  }
  set total 0.0
  set count 0
  foreach flop [lsort -unique $flops] {
    set clk [get_pins -quiet -of_objects $flop -filter "is_register_clock"]
    if {$clk eq ""} continue
    set total [expr {$total + [get_property $clk arrival_max_rise]}]
    incr count
  }
  set lead [expr {$count ? [format %.3f [expr {$total / $count - $arrival}]] : "-"}]
  set read [slack_of [find_timing_paths -path_delay max -corner slow -from $clock_pin]]
  set inputs [slack_of [find_timing_paths -path_delay max -corner slow -to [get_cells $macro]]]
  set hold [slack_of [find_timing_paths -path_delay min -corner fast -to [get_cells $macro]]]
  puts [format "  %-24s %8s %8s %8s %8.3f %8s %6d" [string map {.u_macro ""} $macro] $read $inputs $hold $arrival $lead $buffers]
}

# TARGET
if {[info exists ::env(SETUP_TARGET)] && $::env(SETUP_TARGET) ne ""} {
  set wns [worst_slack -max -corner slow]
  if {$wns < $::env(SETUP_TARGET)} {
    fail [format "setup WNS %.3f ns at the slow corner, below the target of %.3f ns" $wns $::env(SETUP_TARGET)]
  }
  puts [format "grade timing: setup WNS %.3f ns meets the target of %.3f ns" $wns $::env(SETUP_TARGET)]
}
