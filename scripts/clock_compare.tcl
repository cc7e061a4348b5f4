source flow/settings.tcl

proc fail {message} {
  puts "clock comparison: FAIL: $message"
  exit 1
}

# LAYOUTS
# Each DEF goes into a database of its own, so both stay open side by side.
proc load_layout {variable} {
  global tech_lef cell_lef macro_lefs
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    fail "no readable layout in $variable"
  }
  set db [odb::dbDatabase_create]
  odb::read_lef $db $tech_lef
  odb::read_lef $db $cell_lef
  foreach lef $macro_lefs { odb::read_lef $db $lef }
  if {[catch {odb::read_def [$db getTech] $::env($variable)} message]} {
    fail "cannot read $::env($variable): $message"
  }
  return [[$db getChip] getBlock]
}

# CLOCK TREE
# The clock nets are the ones the tree builder marked. A cell that drives one
# is a tree cell, kept with its master, place, orientation and input clock net.
# Every other pin on a clock net is a sink, kept with its net.
proc clock_tree {block} {
  set cells [dict create]
  set sinks [dict create]
  set clock_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    lappend clock_nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] {}]
    }
  }
  foreach net $clock_nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set name [[$iterm getInst] getName]
      if {[dict exists $cells $name]} {
        dict set cells $name [lreplace [dict get $cells $name] 3 3 [$net getName]]
      } else {
        dict set sinks $name/[[$iterm getMTerm] getName] [$net getName]
      }
    }
  }
  if {[dict size $cells] == 0} { fail "[$block getName] has no clock net" }
  return [list $cells $sinks]
}

lassign [clock_tree [load_layout BASE_DEF]] base_cells base_sinks
lassign [clock_tree [load_layout ECO_DEF]] eco_cells eco_sinks

# COMPARISON
proc compare {kind base eco} {
  set same 0
  set changed {}
  set added 0
  set removed 0
  foreach name [lsort -unique [concat [dict keys $base] [dict keys $eco]]] {
    if {![dict exists $eco $name]} {
      incr removed
      lappend changed "$kind $name removed, was [dict get $base $name]"
    } elseif {![dict exists $base $name]} {
      incr added
      lappend changed "$kind $name added: [dict get $eco $name]"
    } elseif {[dict get $base $name] eq [dict get $eco $name]} {
      incr same
    } else {
      lappend changed "$kind $name was [dict get $base $name], is [dict get $eco $name]"
    }
  }
  puts [format "%-12s %7d %7d %7d %7d %7d %7d" $kind [dict size $base] [dict size $eco] $same \
    [expr {[llength $changed] - $added - $removed}] $added $removed]
  return $changed
}

proc of_master {cells master wanted} {
  dict filter $cells script {name state} { expr {([lindex $state 0] eq $master) == $wanted} }
}

puts [format "%-12s %7s %7s %7s %7s %7s %7s" "clock tree" base eco same changed added removed]
set changes [concat \
  [compare buffers [of_master $base_cells $clock_gate_cell 0] [of_master $eco_cells $clock_gate_cell 0]] \
  [compare gates [of_master $base_cells $clock_gate_cell 1] [of_master $eco_cells $clock_gate_cell 1]] \
  [compare sinks $base_sinks $eco_sinks]]
foreach line [lrange $changes 0 19] { puts "  $line" }
if {[llength $changes] > 20} { puts "  and [expr {[llength $changes] - 20}] more" }
puts "clock comparison: [llength $changes] differences from the base"
