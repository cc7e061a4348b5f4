# BUFFER REMOVAL: WHAT IS IN REACH
# Sourced by flow/recover_shift.tcl and flow/recover.tcl. The candidates are
# the buffers that repair put in (the names that repair gives), with one input
# and one output net, both free of dont_touch. Out of reach, with the reason
# that the stage's log gives:
#   mode and reset trees  a buffer whose input comes from scan_en, test_mode or
#                         a reset port through buffers and inverters, or whose
#                         output reaches a scan enable or reset pin of a
#                         register through them: these trees are timed in one
#                         mode each, and sign-off reads their edges in both;
#   tie nets              nets driven by a tie cell;
#   clock nets            buffers of the clock tree carry no repair name;
#   inverters             remove_buffers takes buffers alone.
set recover_names {^(rebuffer|fanout|load_slew|wire|max_cap|split)[0-9]+$}
set recover_guarded_pins {RESET_B SCE}
set recover_guarded_ports {scan_en test_mode rst_core_n rst_reg_n}

proc recover_io {inst} {
  set in ""
  set out ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { set in [$iterm getNet] }
    if {[$iterm isOutputSignal]} { set out [$iterm getNet] }
  }
  return [list $in $out]
}

proc recover_is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]}]
}

# Nets of the mode and reset trees: forward from the ports through repeaters,
# and back from guarded register pins through repeaters.
proc recover_guarded_nets {} {
  global recover_guarded_pins recover_guarded_ports
  set block [ord::get_db_block]
  set guarded [dict create]
  set queue {}
  foreach name $recover_guarded_ports {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "buffer removal: no port $name" }
    lappend queue [$bterm getNet]
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $guarded [$net getName]]} continue
    dict set guarded [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![recover_is_repeater $inst]} continue
      lappend queue [lindex [recover_io $inst] 1]
    }
  }
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni $recover_guarded_pins} continue
      set net [$iterm getNet]
      while {$net ne "NULL" && ![dict exists $guarded [$net getName]]} {
        dict set guarded [$net getName] 1
        set driver NULL
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq "NULL" || ![recover_is_repeater $driver]} break
        set net [lindex [recover_io $driver] 0]
      }
    }
  }
  return $guarded
}

proc recover_is_tie {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

# Every buffer that repair put in, with its verdict: "candidate" or the reason
# it stays.
proc recover_candidates {} {
  global recover_names
  set guarded [recover_guarded_nets]
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp $recover_names $name]} continue
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend rows [list $name "inverter"]
      continue
    }
    lassign [recover_io $inst] in out
    if {$in eq "" || $out eq "" || $in eq "NULL" || $out eq "NULL"} {
      lappend rows [list $name "unconnected"]
    } elseif {[dict exists $guarded [$in getName]] || [dict exists $guarded [$out getName]]} {
      lappend rows [list $name "mode or reset tree"]
    } elseif {[recover_is_tie $in]} {
      lappend rows [list $name "tie net"]
    } elseif {[$in isDoNotTouch] || [$out isDoNotTouch] || [$inst isDoNotTouch]} {
      lappend rows [list $name "dont_touch"]
    } else {
      lappend rows [list $name "candidate"]
    }
  }
  return $rows
}

# Worst setup slack through a buffer's output, with the mode pins free.
proc recover_slack {name} {
  set slack [get_property [get_pins $name/X] slack_max]
  if {$slack eq "" || $slack eq "INF" || $slack > 1e6} { return 1e6 }
  return $slack
}
