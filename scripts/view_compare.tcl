source flow/settings.tcl

proc fail {message} {
  puts "view comparison: FAIL: $message"
  exit 1
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc need_file {path} {
  if {![file readable $path]} { fail "missing file $path" }
}

set build_dir [env_or BUILD_DIR ""]
set corner [env_or VIEW_CORNER ""]
set side [env_or COMPARE_SIDE ""]
if {$build_dir eq "" || $corner ni {slow fast} || $side ni {flat model}} {
  fail "BUILD_DIR, VIEW_CORNER (slow or fast) and COMPARE_SIDE (flat or model) must be set"
}
set compare_dir [env_or COMPARE_DIR $build_dir/view_compare]
set views_dir [env_or VIEW_DIR $build_dir/views]
set spef [env_or VIEW_SPEF $views_dir/rfe_$corner.spef]
set model [env_or VIEW_MODEL $views_dir/rfe_$corner.lib]
set core_period [env_or CORE_PERIOD 8.333]
# The models of both layouts agree with flat timing within 3 ps. 20 ps leaves
# room for other drivers and loads, and still fails the other corner's model,
# which is 45 ps off at the least.
set tolerance [env_or VIEW_TOLERANCE 0.02]
set_thread_count [env_or ROUTER_THREADS 4]
file mkdir $compare_dir
set netlist $compare_dir/context.v
set flat_table $compare_dir/flat_$corner.txt

# PORT GROUPS
# Each group is timed against the clock of its interface. The reset, mode and
# scan ports are left out, since the models give them no data arcs to compare.
set groups {
  rc_in     {clk_core input  {rc_valid rc_data[*] rc_rel[*] rc_anchor[*] rc_pass[*] rc_first rc_last rc_final}}
  cd_in     {clk_core input  {cd_ready}}
  core_out  {clk_core output {cd_valid cd_data[*] cd_status[*] rc_ready}}
  reg_in    {clk_reg  input  {reg_req reg_we reg_addr[*] reg_wdata[*]}}
  reg_out   {clk_reg  output {reg_ack reg_rdata[*]}}
}
set checks {input {setup hold} output {late early}}

# No register reads these bits of the register port, so neither flat timing
# nor the models have a path from them.
set unread_ports {}
foreach bit {3 4 5 6 7 14 15 16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31} {
  lappend unread_ports "reg_wdata\[$bit\]"
}

# CONTEXTS
# Both sides are timed in the same contexts, each read on top of the one
# before. The ideal context is the one the models were written in: clocks at
# the ports, every port delay at 0 ns against its interface clock, the block's
# own output load and no drivers. The driven context puts the block's own port
# driver on every input, clocks included, and 0.1 pF on every output, so that
# the models' tables are read between their indices. The derates are the
# top's, which scale the block's cells and nets flat and the models'
# clock-to-output arcs.
set contexts {ideal driven}

proc context_file {context} {
  return $::compare_dir/context_$context.sdc
}

# Setup and hold are the worst slacks from an input with its delay at 0 ns.
# Late and early are the clock-to-output arrivals at an output.
proc measure {port direction check} {
  if {$direction eq "input"} {
    set path_delay [expr {$check eq "setup" ? "max" : "min"}]
    set ends [find_timing_paths -from $port -path_delay $path_delay]
    set property slack
  } else {
    set path_delay [expr {$check eq "late" ? "max" : "min"}]
    set ends [find_timing_paths -to $port -path_delay $path_delay]
    set property arrival
  }
  set value none
  foreach end $ends {
    set this [get_property $end $property]
    if {$value eq "none" || ($check ne "late" && $this < $value) || ($check eq "late" && $this > $value)} {
      set value $this
    }
  }
  return $value
}

proc measure_contexts {} {
  global contexts groups checks
  set values {}
  foreach context $contexts {
    read_sdc [context_file $context]
    foreach {group definition} $groups {
      lassign $definition clock direction patterns
      set ports [get_ports -quiet $patterns]
      if {[llength $ports] == 0} { fail "group $group matches no port" }
      foreach port $ports {
        foreach check [dict get $checks $direction] {
          dict set values $context [get_full_name $port] $check [measure $port $direction $check]
        }
      }
    }
  }
  return $values
}

if {$side eq "flat"} {

  # FLAT LAYOUT
  need_file $build_dir/6_final.odb
  need_file $spef
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs { read_lef $lef }
  read_liberty [set ${corner}_cell_lib]
  foreach lib [set ${corner}_macro_libs] { read_liberty $lib }
  if {[catch {read_db $build_dir/6_final.odb} message]} { fail "cannot read the layout: $message" }
  if {[catch {read_spef $spef} message]} { fail "cannot read $spef: $message" }

  # CONTEXT CONSTRAINTS
  set channel [open [context_file ideal] w]
  puts $channel "create_clock -name clk_core -period $core_period \[get_ports clk_core\]"
  puts $channel "create_clock -name clk_reg -period 20.0 \[get_ports clk_reg\]"
  puts $channel "set_propagated_clock \[all_clocks\]"
  puts $channel "set_clock_groups -asynchronous -group clk_core -group clk_reg"
  puts $channel "set_case_analysis 0 \[get_ports {test_mode scan_en}\]"
  foreach {group definition} $groups {
    lassign $definition clock direction patterns
    set command [expr {$direction eq "input" ? "set_input_delay" : "set_output_delay"}]
    puts $channel "$command -clock $clock 0.0 \[get_ports [list $patterns]\]"
  }
  puts $channel "set_load 0.020 \[all_outputs\]"
  foreach kind {-cell_delay -net_delay} {
    puts $channel "set_timing_derate -early 0.95 $kind"
    puts $channel "set_timing_derate -late 1.05 $kind"
  }
  close $channel
  set channel [open [context_file driven] w]
  puts $channel "set_driving_cell -lib_cell sg13g2_buf_4 -pin X \[all_inputs\]"
  puts $channel "set_load 0.1 \[all_outputs\]"
  close $channel

  # WRAPPER NETLIST
  # One instance of the model cell, with the block's ports and whole buses.
  set ports [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set direction [string tolower [$bterm getIoType]]
    if {[regexp {^(.*)\[([0-9]+)\]$} [$bterm getName] -> name bit]} {
      set range [list $bit $bit]
      if {[dict exists $ports $name]} {
        lassign [dict get $ports $name] direction high low
        set range [list [expr {max($high, $bit)}] [expr {min($low, $bit)}]]
      }
      dict set ports $name [list $direction {*}$range]
    } else {
      dict set ports [$bterm getName] [list $direction]
    }
  }
  set channel [open $netlist w]
  puts $channel "module rfe_context ([join [dict keys $ports] {, }]);"
  set connections {}
  dict for {name info} $ports {
    lassign $info direction high low
    if {$high eq ""} {
      puts $channel "  $direction $name;"
    } else {
      puts $channel "  $direction \[$high:$low\] $name;"
    }
    lappend connections ".$name\($name\)"
  }
  puts $channel "  rfe u_rfe ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel

  # FLAT TIMING
  set values [measure_contexts]
  set channel [open $flat_table w]
  puts $channel [list corner $corner spef $spef]
  dict for {context ports} $values {
    dict for {port checks} $ports {
      dict for {check value} $checks { puts $channel [list $context $port $check $value] }
    }
  }
  close $channel
  puts "view comparison: flat timing of $build_dir at the $corner corner in $flat_table"
  exit 0
}

# MODEL
# The corner's cell library gives the driver of the driven context.
need_file $model
need_file $netlist
need_file $flat_table
foreach context $contexts { need_file [context_file $context] }
read_liberty [set ${corner}_cell_lib]
if {[catch {read_liberty $model} message]} { fail "cannot read $model: $message" }
if {[llength [get_lib_cells -quiet */rfe]] != 1} { fail "$model holds no cell rfe" }
read_verilog $netlist
if {[catch {link_design rfe_context} message]} { fail "the wrapper does not link with $model: $message" }
set model_values [measure_contexts]

# FLAT VALUES
set channel [open $flat_table r]
set header [gets $channel]
if {[llength $header] != 4 || [lindex $header 0] ne "corner" || [lindex $header 1] ne $corner} {
  fail "$flat_table holds no flat timing of the $corner corner"
}
set flat_values {}
while {[gets $channel line] >= 0} {
  if {[llength $line] != 4} { fail "unparsed line in $flat_table: $line" }
  lassign $line context port check value
  dict set flat_values $context $port $check $value
}
close $channel

# COMPARISON
set report $compare_dir/compare_$corner.rpt
set channel [open $report w]
puts $channel "$model against flat timing of $spef"
puts $channel [format "%-7s %-18s %-6s %10s %10s %10s" context port check flat model difference]
set faults {}
set worst {}
set counts {}
foreach context $contexts {
  foreach {group definition} $groups {
    lassign $definition clock direction patterns
    foreach port [get_ports $patterns] {
      set name [get_full_name $port]
      foreach check [dict get $checks $direction] {
        set model_value [dict get $model_values $context $name $check]
        if {![dict exists $flat_values $context $name $check]} {
          lappend faults "$name has no flat $check value in the $context context"
          continue
        }
        set flat_value [dict get $flat_values $context $name $check]
        if {$name in $unread_ports} {
          if {$flat_value ne "none" || $model_value ne "none"} {
            lappend faults "unread input $name has a $check path in the $context context"
          }
          continue
        }
        if {$flat_value eq "none" || $model_value eq "none"} {
          lappend faults "$name has no $check path in the $context context\
            (flat $flat_value, model $model_value)"
          continue
        }
        set difference [expr {$model_value - $flat_value}]
        puts $channel [format "%-7s %-18s %-6s %10.4f %10.4f %10.4f" \
          $context $name $check $flat_value $model_value $difference]
        set key [list $context $group $check]
        if {![dict exists $worst $key] || abs($difference) > abs([lindex [dict get $worst $key] 1])} {
          dict set worst $key [list $name $difference $flat_value $model_value]
        }
        dict incr counts $key
      }
    }
  }
}
close $channel

# SUMMARY
# A positive difference is a model that gives more slack or a later output.
puts "view comparison: $model against flat timing at the $corner corner, tolerance $tolerance ns"
puts [format "  %-7s %-9s %-6s %6s %10s  %-18s %10s %10s" context group check ports difference port flat model]
set largest 0.0
foreach context $contexts {
  foreach {group definition} $groups {
    lassign $definition clock direction patterns
    foreach check [dict get $checks $direction] {
      set key [list $context $group $check]
      if {![dict exists $worst $key]} {
        lappend faults "no $check value compared in $group in the $context context"
        continue
      }
      lassign [dict get $worst $key] name difference flat_value model_value
      puts [format "  %-7s %-9s %-6s %6d %10.4f  %-18s %10.4f %10.4f" $context $group $check \
        [dict get $counts $key] $difference $name $flat_value $model_value]
      set largest [expr {max($largest, abs($difference))}]
      if {abs($difference) > $tolerance} {
        lappend faults [format "%s %s differs by %.4f ns at %s in the %s context" \
          $group $check $difference $name $context]
      }
    }
  }
}
foreach fault $faults { puts "view comparison: FAIL: $fault" }
if {[llength $faults]} { exit 1 }
puts [format "view comparison: PASS, largest difference %.4f ns at the %s corner, every port in %s" \
  $largest $corner $report]
