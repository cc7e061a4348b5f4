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
proc late_arrival {pin} {
  set head "([get_name [lindex [get_property $pin clocks] 0]] ^) r "
  sta::with_output_to_variable text [list report_arrival -digits 4 $pin]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    fail "no propagated arrival at [get_full_name $pin]"
  }
  return $late
}

set sinks [all_registers -clock clk_core -clock_pins]
if {[llength $sinks] == 0} { fail "clk_core reaches no register" }
set latency {}
set macros {}
foreach pin $sinks {
  set name [get_full_name $pin]
  dict set latency $name [late_arrival $pin]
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

# The registers that a port net reaches through logic: forward from an
# input, backward from an output. A cell with a CLK pin is a register.
proc port_registers {net direction depth} {
  set found {}
  set want [expr {$direction eq "input" ? "input" : "output"}]
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne $want} continue
    set cell [get_cells -of_objects $pin]
    if {[llength [get_pins -quiet [get_full_name $cell]/CLK]]} {
      lappend found $cell
      continue
    }
    if {$depth == 0} continue
    set other [expr {$want eq "input" ? "output" : "input"}]
    foreach next [get_pins -quiet -of_objects $cell -filter "direction == $other"] {
      set next_net [get_nets -quiet -of_objects $next]
      if {[llength $next_net] == 0} continue
      lappend found {*}[port_registers $next_net $direction [expr {$depth - 1}]]
    }
  }
  return $found
}

# PORT REGISTERS
# Port budgets count from the mean arrival at a clock's registers, so the
# registers behind the data ports must be clocked close to that mean: within
# 3% of the period or 0.5 ns, whichever is more.
set spread_faults {}
foreach clock {clk_core clk_reg} {
  set period [get_property [get_clocks $clock] period]
  set limit [expr {[info exists ::env(MAX_PORT_SPREAD)] ? $::env(MAX_PORT_SPREAD) : max(0.03 * $period, 0.5)}]
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $sram_masters} continue
    set total [expr {$total + [late_arrival $pin]}]
    incr count
  }
  if {$count == 0} { fail "$clock reaches no register" }
  set mean [expr {$total / $count}]

  set registers [dict create]
  foreach port [get_ports {rc_* cd_* reg_*}] {
    foreach cell [port_registers [get_nets [get_name $port]] [get_property $port direction] 12] {
      set pin [get_pins [get_full_name $cell]/CLK]
      if {[get_name [lindex [get_property $pin clocks] 0]] ne $clock} continue
      dict set registers [get_full_name $cell] $pin
    }
  }
  if {[dict size $registers] == 0} { fail "no port register on $clock" }
  set worst 0.0
  set worst_name ""
  foreach name [dict keys $registers] {
    set offset [expr {[late_arrival [dict get $registers $name]] - $mean}]
    if {abs($offset) >= abs($worst)} {
      set worst $offset
      set worst_name $name
    }
  }
  puts [format "clock report: %s mean arrival %.3f ns over %d registers, %d port registers, farthest %+.3f ns at %s (limit %.3f)" \
    $clock $mean $count [dict size $registers] $worst $worst_name $limit]
  if {abs($worst) > $limit} { lappend spread_faults [format "%s port register %s %.3f ns from the mean" $clock $worst_name $worst] }
}

# LIMITS
set faults $spread_faults
if {$insertion > $max_insertion} { lappend faults [format "insertion %.3f ns over %.3f ns" $insertion $max_insertion] }
if {$skew > $max_skew} { lappend faults [format "skew %.3f ns over %.3f ns" $skew $max_skew] }
if {[llength $faults]} { fail [join $faults ", "] }
puts "clock report: PASS"
