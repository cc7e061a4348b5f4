# Repair buffers and hold cells of a final layout, with their timing.
#
# MODE=final reads the final layout (DEF_FILE, SDC_FILE, SPEF_NOMINAL) and
# writes REPORT_DIR/repair_nets.txt: every net that repair buffered, named by
# its driver pin, with its buffers, their area, its loads and the setup slack
# at the driver, and REPORT_DIR/hold_cells.txt: every hold cell with its
# endpoints, their class, hold slack, and the cause of the worst hold path.
# MODE=placed reads the placed layout (DEF_FILE, SDC_FILE) and adds the setup
# slack at each driver at placement, from the wire estimate, as
# REPORT_DIR/repair_placed.txt. CORE_PERIOD is read by the SDC.
source flow/corners.tcl

proc fail {text} {
  puts "repair report: FAIL, $text"
  exit 1
}
foreach name {MODE DEF_FILE SDC_FILE REPORT_DIR CORE_PERIOD} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set mode $::env(MODE)
if {$mode ni {final placed}} { fail "MODE is $mode, not final or placed" }
set inputs [expr {$mode eq "final" ? {DEF_FILE SDC_FILE SPEF_NOMINAL} : {DEF_FILE SDC_FILE}}]
foreach name $inputs {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} { fail "cannot read $name" }
}
file mkdir $::env(REPORT_DIR)

read_def $::env(DEF_FILE)
set ::clock_tree_built [expr {$mode eq "final"}]
proc read_parasitics {} {
  if {$::mode eq "final"} {
    set_propagated_clock [all_clocks]
    read_corner_spefs $::env(SPEF_NOMINAL) $::env(REPORT_DIR)
  } else {
    source $::wire_rc_script
    estimate_parasitics -placement
  }
}

# The port budgets' register is picked on the wires, and the loads are timed
# once the parasitics are read again.
read_sdc $::env(SDC_FILE)
read_parasitics
read_sdc $::env(SDC_FILE)
read_parasitics
set block [ord::get_db_block]
set repair_names {^(rebuffer|fanout|load_slew|wire|max_cap|split)[0-9]+$}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
  return ""
}

proc slack_of {pin kind} {
  set object [expr {[string first / $pin] < 0 ? [get_ports $pin] : [get_pins $pin]}]
  set value [get_property $object $kind]
  if {$value eq "" || $value eq "INF" || abs($value) > 1e6} { return "none" }
  return [format "%.3f" $value]
}

proc cell_um2 {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# PLACED: slack at the drivers of the final report
if {$mode eq "placed"} {
  set source $::env(REPORT_DIR)/repair_nets.txt
  if {![file readable $source]} { fail "cannot read $source; run MODE=final first" }
  set channel [open $source]
  set out [open $::env(REPORT_DIR)/repair_placed.txt w]
  puts $out "# driver pin, setup slack at placement (ns), or 'gone' where the driver was not yet placed"
  set count 0
  foreach line [split [read $channel] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set pin [lindex [split $line " "] 0]
    if {[string first / $pin] >= 0 && [llength [get_pins -quiet $pin]] == 0} {
      puts $out "$pin gone"
    } else {
      puts $out "$pin [slack_of $pin slack_max]"
    }
    incr count
  }
  close $channel
  close $out
  if {$count == 0} { fail "no nets in $source" }
  puts "repair report: $count drivers timed at placement"
  exit 0
}

# FINAL: buffered nets, from each driver that is not a repair buffer
set out [open $::env(REPORT_DIR)/repair_nets.txt w]
puts $out "# driver pin, buffers, buffer area (um2), loads past the buffers, setup slack at the driver (ns, slow)"
set nets 0
# Drivers are instance outputs and input ports; a port is named as itself.
set drivers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL"} { lappend drivers [list [$bterm getName] [$bterm getNet]] }
}
foreach inst [$block getInsts] {
  if {[regexp $repair_names [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend drivers [list "[$inst getName]/[[$iterm getMTerm] getName]" [$iterm getNet]]
    }
  }
}
foreach entry $drivers {
  lassign $entry pin net
  set buffers 0
  set area 0.0
  set loads 0
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    incr loads [llength [$current getBTerms]]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[regexp $repair_names [$load getName]]} {
        incr buffers
        set area [expr {$area + [cell_um2 $load]}]
        lappend queue [output_net $load]
      } else {
        incr loads
      }
    }
  }
  if {$buffers == 0} continue
  puts $out [format "%s %d %.1f %d %s" $pin $buffers $area $loads [slack_of $pin slack_max]]
  incr nets
}
close $out
if {$nets == 0} { fail "no net carries a repair buffer" }

# FINAL: hold cells, by the endpoints they lead to
proc endpoint_class {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {[[$inst getMaster] isBlock]} { return sram_input }
  if {$pin eq "SCD"} { return scan_in }
  if {$pin eq "D"} { return register_d }
  return other_pin
}

set out [open $::env(REPORT_DIR)/hold_cells.txt w]
puts $out "# hold cell, um2, endpoint class, endpoint, hold slack (ns, fast), cause"
set cells 0
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
  set ends {}
  set queue [list [output_net $inst]]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] { lappend ends [list port [$bterm getName]] }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[regexp {^(hold[0-9]+|rebuffer[0-9]+|fanout[0-9]+|load_slew[0-9]+|wire[0-9]+|split[0-9]+)$} [$load getName]]
          || [string match sg13g2_dlygate* $master]} {
        lappend queue [output_net $load]
      } elseif {[string match sg13g2_sdf* $master] || [[$load getMaster] isBlock]} {
        lappend ends [list [endpoint_class $iterm] "[$load getName]/[[$iterm getMTerm] getName]"]
      } else {
        lappend ends [list logic "[$load getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  # The cause is read off the worst hold path to the first timed endpoint:
  # the SRAM's own hold time, a capture clock that arrives later than the
  # launch clock by more than the data path takes, or a short path.
  set worst ""
  foreach end $ends {
    lassign $end class pin
    if {$class in {logic port}} continue
    set slack [slack_of $pin slack_min]
    if {$slack eq "none"} continue
    if {$worst eq "" || $slack < [lindex $worst 2]} { set worst [list $class $pin $slack] }
  }
  if {$worst eq ""} {
    puts $out [format "%s %.1f %s - none untimed" [$inst getName] [cell_um2 $inst] [expr {[llength $ends] ? [lindex $ends 0 0] : "none"}]]
  } else {
    lassign $worst class pin slack
    sta::with_output_to_variable text { report_checks -path_delay min -corner fast -to [get_pins $pin] -format full }
    set latencies [regexp -all -inline -line {^\s*([-0-9.]+)\s+[-0-9.]+\s+clock network delay} $text]
    if {[llength $latencies] != 4} { fail "cannot read the clock latencies of the hold path to $pin" }
    set skew [expr {[lindex $latencies 3] - [lindex $latencies 1]}]
    if {$class eq "sram_input"} {
      set cause sram_hold_time
    } elseif {$skew > 0.05} {
      set cause clock_skew
    } else {
      set cause short_path
    }
    puts $out [format "%s %.1f %s %s %s %s" [$inst getName] [cell_um2 $inst] $class $pin $slack $cause]
  }
  incr cells
}
close $out
puts "repair report: $nets buffered nets, $cells hold cells"
