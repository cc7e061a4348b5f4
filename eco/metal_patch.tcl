# PATCH FILE
# One change a line, # to the end of a line is a comment:
#   connect SPARE/PIN NET   a spare's pin leaves its tie net and joins NET
#   move CELL/PIN NET       a pin of any other cell leaves its net and joins NET
# A NET that does not exist is created.
proc read_patch {file} {
  if {![file readable $file]} { error "metal ECO: no patch file $file" }
  set channel [open $file]
  set changes {}
  set number 0
  foreach line [split [read $channel] \n] {
    incr number
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} continue
    lappend changes [list $number {*}[regexp -all -inline {\S+} $line]]
  }
  close $channel
  if {[llength $changes] == 0} { error "metal ECO: $file holds no change" }
  return $changes
}

# SPARE NAMES
proc spare_group {name} {
  if {[regexp {^(spare_\d+_\d+)_(nand2|nor2|inv|buf|and2|or2|xor2|xnor2|mux2|aoi21|oai21|core_flop|reg_flop)_\d+$} $name -> group]} {
    return $group
  }
  return ""
}

proc is_tie_net {net group} {
  return [regexp "^${group}_(high|low)\\d+\$" [$net getName]]
}

# A spare is in use once an input other than CLK is off its group's tie nets,
# or an output has a net.
proc spare_use {inst} {
  set group [spare_group [$inst getName]]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    set pin [$mterm getName]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} { return "$pin drives [$net getName]" }
    } elseif {$pin ne "CLK" && ($net eq "NULL" || ![is_tie_net $net $group])} {
      return "$pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
    }
  }
  return ""
}

# CHECK
# Every change is checked against the database before any is made. The result
# is a list of {iterm net_name} pairs, and the faults stop the stage.
proc check_patch {changes} {
  set block [ord::get_db_block]
  set faults {}
  set edits {}
  set named [dict create]
  set members [dict create]
  set checked_spares [dict create]
  foreach change $changes {
    set tokens [lassign $change number verb]
    if {$verb in {add insert create remove delete resize swap replace place}} {
      lappend faults "patch line $number: '$verb' changes a cell, and a metal-only ECO adds, removes and resizes none"
      continue
    }
    if {$verb ni {connect move} || [llength $tokens] != 2} {
      lappend faults "patch line $number: '[lrange $change 1 end]' is neither 'connect SPARE/PIN NET' nor 'move CELL/PIN NET'"
      continue
    }
    lassign $tokens pin_name net_name
    set cut [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$cut - 1}]]
    set pin [string range $pin_name [expr {$cut + 1}] end]
    set inst [$block findInst $inst_name]
    if {$cut < 1 || $inst eq "NULL"} {
      lappend faults "patch line $number: no cell $inst_name, and a metal-only ECO adds none"
      continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      lappend faults "patch line $number: [[$inst getMaster] getName] $inst_name has no pin $pin"
      continue
    }
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      lappend faults "patch line $number: $pin_name is a supply pin"
      continue
    }
    set group [spare_group $inst_name]
    if {$verb eq "connect" && $group eq ""} {
      lappend faults "patch line $number: $inst_name is not a spare cell"
      continue
    }
    if {$verb eq "move" && [string match spare_* $inst_name]} {
      lappend faults "patch line $number: $inst_name belongs to a spare group, whose pins only connect may change"
      continue
    }
    if {$group ne "" && ![dict exists $checked_spares $inst_name]} {
      dict set checked_spares $inst_name 1
      set use [spare_use $inst]
      if {$use ne ""} {
        lappend faults "patch line $number: spare $inst_name is already in use ($use)"
        continue
      }
    }
    if {[dict exists $named $pin_name]} {
      lappend faults "patch line $number: $pin_name is named twice (line [dict get $named $pin_name] too)"
      continue
    }
    dict set named $pin_name $number
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
      lappend faults "patch line $number: $net_name is a supply net"
      continue
    }

    # Pins of every net that the patch touches, before and after.
    set old [$iterm getNet]
    foreach touched [list $old $net] {
      if {$touched eq "NULL" || [dict exists $members [$touched getName]]} continue
      set pins [lmap member [$touched getITerms] { expr {[[$member getMTerm] getSigType] in {POWER GROUND} ? [continue] : $member} }]
      dict set members [$touched getName] [list $pins [$touched getBTerms]]
    }
    if {![dict exists $members $net_name]} { dict set members $net_name [list {} {}] }
    if {$old ne "NULL"} {
      lassign [dict get $members [$old getName]] pins ports
      dict set members [$old getName] [list [lsearch -all -inline -not -exact $pins $iterm] $ports]
    }
    lassign [dict get $members $net_name] pins ports
    dict set members $net_name [list [concat $pins [list $iterm]] $ports]
    lappend edits [list $iterm $net_name]
  }

  # DRIVERS
  # Each net that keeps a pin keeps exactly one driver: an output or an input port.
  dict for {net_name member} $members {
    lassign $member pins ports
    if {[llength $pins] + [llength $ports] == 0} continue
    set drivers [llength [lmap iterm $pins { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]]
    incr drivers [llength [lmap bterm $ports { expr {[$bterm getIoType] eq "INPUT" ? $bterm : [continue]} }]]
    if {$drivers == 0} {
      lappend faults "net $net_name would have no driver"
    } elseif {$drivers > 1} {
      lappend faults "net $net_name would have $drivers drivers"
    }
  }

  if {[llength $faults]} {
    puts [join $faults \n]
    error "metal ECO: the patch has [llength $faults] [expr {[llength $faults] == 1 ? "fault" : "faults"}], nothing changed"
  }
  return $edits
}

# APPLY
# Spares and their tie nets are dont_touch, which the database enforces on
# every connection, so the flag is lifted around each edit and set again.
proc apply_patch {edits} {
  set block [ord::get_db_block]
  set touched [dict create]
  foreach edit $edits {
    lassign $edit iterm net_name
    set inst [$iterm getInst]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
      puts "metal ECO: net $net_name created"
    }
    set old [$iterm getNet]
    set held {}
    foreach object [list $inst $old $net] {
      if {$object ne "NULL" && [$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend held $object
      }
    }
    if {$old ne "NULL"} {
      $iterm disconnect
      dict set touched [$old getName] $old
    }
    $iterm connect $net
    dict set touched $net_name $net
    foreach object $held { $object setDoNotTouch 1 }
  }
  return $touched
}

# CELLS AND WIRES
# Every instance, fill and taps included, by name.
proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $state
}

proc cell_changes {before after} {
  set faults {}
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      lappend faults "$name removed"
    } elseif {[dict get $after $name] ne $state} {
      lappend faults "$name changed from $state to [dict get $after $name]"
    }
  }
  dict for {name state} $after {
    if {![dict exists $before $name]} { lappend faults "$name added ([lindex $state 0])" }
  }
  return $faults
}

proc wire_state {} {
  set state [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set box [$wire getBBox]
    dict set state [$net getName] [list [$wire length] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $state
}

proc nets_rerouted {before after} {
  set count 0
  dict for {name state} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} { incr count }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} { incr count }
  }
  return $count
}

# TIMING
proc corner_slacks {} {
  return [list [worst_slack -max -corner slow] [worst_slack -max -corner fast] \
    [worst_slack -min -corner slow] [worst_slack -min -corner fast]]
}

# Worst setup and hold slack at a moved pin, over both corners.
proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc pin_slacks {iterm} {
  set pin [get_pins [pin_name $iterm]]
  set slacks {}
  foreach property {slack_max slack_min} {
    set slack [get_property $pin $property]
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
      lappend slacks [format %.3f $slack]
    } else {
      lappend slacks untimed
    }
  }
  return $slacks
}
