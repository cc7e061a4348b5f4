# TIE SHARING AT THE SRAMS
# Sourced by global placement after repair_tie_fanout, which gives each tied
# pin a tie cell of its own. An SRAM's tie-off pins (BIST inputs, bit masks,
# delay select) lie in a row along its pin edge, so neighbouring pins of one
# SRAM that are tied to the same value share one tie cell, up to the Liberty
# fan-out limit and within a short span of the edge. The first pin's cell and
# net are kept, the other pins move onto that net, and their cells and nets
# are removed. Placement then puts the kept cell among its pins. The kept nets
# and cells are marked dont_touch: placement repair gives every SRAM pin its
# own tie cell again otherwise, and no later repair has a reason to change a
# constant net. Only nets of one tie cell and one SRAM pin are
# taken, so register resets and the spares' ties are left as they are.
set block [ord::get_db_block]
set shared_pins 0
set removed_ties 0
set kept_ties 0
set srams [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach sram $srams {
  foreach tie_master [list [lindex $tie_low 0] [lindex $tie_high 0]] {
    set tied {}
    foreach iterm [$sram getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} continue
      set driver ""
      foreach other [$net getITerms] {
        if {$other ne $iterm} { set driver $other }
      }
      if {[[[$driver getInst] getMaster] getName] ne $tie_master} continue
      set box [$iterm getBBox]
      lappend tied [list [$box xCenter] [$box yCenter] $iterm $driver]
    }
    # Along the pin edge, in groups of at most the fan-out limit whose pins
    # lie within the span.
    if {[llength $tied] < 2} {
      incr kept_ties [llength $tied]
      continue
    }
    set xs [lmap entry $tied { lindex $entry 0 }]
    set ys [lmap entry $tied { lindex $entry 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set tied [lsort -integer -index $axis $tied]
    set span_dbu [expr {round($tie_span * [$block getDbUnitsPerMicron])}]
    set groups {}
    set group {}
    foreach entry $tied {
      if {[llength $group] == $tie_fanout || ([llength $group] && [lindex $entry $axis] - [lindex $group 0 $axis] > $span_dbu)} {
        lappend groups $group
        set group {}
      }
      lappend group $entry
    }
    lappend groups $group
    foreach group $groups {
      set kept [[lindex $group 0 3] getNet]
      foreach entry [lrange $group 1 end] {
        lassign $entry x y iterm driver
        set old [$iterm getNet]
        $iterm disconnect
        $iterm connect $kept
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $old
        incr shared_pins
        incr removed_ties
      }
      # Later repairs would give each pin its own tie cell again.
      $kept setDoNotTouch 1
      [[lindex $group 0 3] getInst] setDoNotTouch 1
      incr kept_ties
    }
  }
}
puts "tie sharing: $shared_pins SRAM pins moved onto a neighbour's tie cell, $removed_ties tie cells removed, $kept_ties serve the SRAMs"
