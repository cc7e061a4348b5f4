# Nets of a final layout that suit a logic-neutral metal-only patch: a fanout
# of one to three, no scan, clock, reset or macro pin, setup and hold slack
# above the floors on the worst path through the net, and every pin within
# REACH um of a spare group's buffer. Prints one line a net, nearest first,
# with the clock of its registers, so that the patches of
# tests/cases/metal_neutral_*.patch can be written for a new netlist.
#
# DEF_FILE and SDC_FILE name the layout and its constraints, SPEF_NOMINAL the
# flow's nominal extraction of it. SETUP_FLOOR, HOLD_FLOOR and REACH default
# to 2.0 ns, 0.25 ns and 25 um; CLOCK keeps the nets of one clock alone.
source flow/corners.tcl

proc fail {text} {
  puts "metal candidates: FAIL, $text"
  exit 1
}
foreach name {DEF_FILE SDC_FILE SPEF_NOMINAL} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} { fail "$name is not set or not readable" }
}
proc env_or {name value} { expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $value} }
set setup_floor [env_or SETUP_FLOOR 2.0]
set hold_floor [env_or HOLD_FLOOR 0.25]
set reach [env_or REACH 25.0]
set only_clock [env_or CLOCK ""]

read_def $::env(DEF_FILE)
set ::clock_tree_built 1
file mkdir [file dirname $::env(DEF_FILE)]/candidates

# The port budgets' register is picked on the extracted tree, and the loads
# are timed once the parasitics are read again.
foreach pass {1 2} {
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  read_corner_spefs $::env(SPEF_NOMINAL) [file dirname $::env(DEF_FILE)]/candidates
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc center {box} { list [expr {[$box xCenter] / double($::dbu)}] [expr {[$box yCenter] / double($::dbu)}] }

# The buffer of each spare group.
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[0-9]+_[0-9]+)_buf_0$} [$inst getName] -> group]} {
    lappend groups $group {*}[center [$inst getBBox]]
  }
}
if {[llength $groups] == 0} { fail "no spare groups in $::env(DEF_FILE)" }

set rows {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [string match spare_* [$net getName]]} continue
  set iterms [$net getITerms]
  if {[llength $iterms] < 2 || [llength $iterms] > 4 || [llength [$net getBTerms]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set plain 1
  foreach iterm $iterms {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]
        || [string match sg13g2_sdf* $master] || [string match sg13g2_*lgcp* $master]
        || [[$iterm getMTerm] getSigType] ne "SIGNAL"} { set plain 0; break }
  }
  if {!$plain} continue
  # Every pin near one group's buffer.
  set best ""
  foreach {group gx gy} $groups {
    set far 0.0
    foreach iterm $iterms {
      lassign [center [$iterm getBBox]] x y
      set far [expr {max($far, abs($x - $gx) + abs($y - $gy))}]
    }
    if {$far <= $reach && ($best eq "" || $far < [lindex $best 1])} { set best [list $group $far] }
  }
  if {$best eq ""} continue
  set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {$setup eq "" || $hold eq "" || $setup < $setup_floor || $hold < $hold_floor} continue
  set clocks [join [lsort -unique [lmap clock [get_property $pin clock_domains] { get_name $clock }]] ,]
  if {$only_clock ne "" && $clocks ne $only_clock} continue
  set loads [lmap iterm $iterms { expr {$iterm eq $driver ? [continue] : "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"} }]
  lappend rows [list [lindex $best 1] [$net getName] [[$driver getInst] getName]/[[$driver getMTerm] getName] \
    [[[$driver getInst] getMaster] getName] $loads [lindex $best 0] $clocks $setup $hold]
}
puts "metal candidates: [llength $rows] nets with a fanout of one to three, setup above $setup_floor ns, hold above $hold_floor ns, within $reach um of a spare group"
foreach row [lrange [lsort -real -index 0 $rows] 0 39] {
  lassign $row far net driver master loads group clocks setup hold
  puts [format "  %5.1f um  %-10s %-8s %s (%s) -> %s  %s  setup %.3f ns  hold %.3f ns" $far $group $clocks $driver $master [join $loads " "] $net $setup $hold]
}
