# FUSION LANES
# Sourced by the global placement stage before the cells are placed. Each
# fusion lane votes over the four pass stores' symbols, whose capture
# registers line channels A and B along the whole pass cluster. Left free,
# placement puts the lanes in channel B and the transport registers of passes
# 0 and 1 in channel A, so the vote cycle, which holds all the logic, also
# carries the wire across the pass cluster, through a chain of slew buffers
# (1.6 to 2.0 ns on the worst paths at 7.5 ns). Each lane's transport
# registers, its own registers and the gates between them go into a box on
# the west side of the spine, between the pass cluster and the decode banks,
# one lane above the next between the heights of channels A and B. The boxes
# are fusion_lane_width wide, so that the east side of the spine stays free
# for the iteration control and C2 logic that placement puts there. The transport cycle,
# which has no logic, then carries the wire along the channels, and the fused
# write is nearer the decode banks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo_dbu [expr {round($halo * $dbu)}]

proc lane_is_register {inst} {
  expr {[[$inst getMaster] getName] in [dict values $::scan_flop_map] || [string match sg13g2_dfrbpq_* [[$inst getMaster] getName]]}
}

# The spine as placed, and the heights of channels A and B.
set pass_east {}
set decode_west {}
set rows [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[regexp {^u_pass([0-9])\.} [$inst getName] -> row]} {
    lappend pass_east [$box xMax]
    dict lappend rows $row [$box yMin] [$box yMax]
  } elseif {[string match u_bank* [$inst getName]]} {
    lappend decode_west [$box xMin]
  }
}
if {[dict size $rows] != 4 || [llength $decode_west] == 0} { error "fusion lanes: pass rows or decode banks not found" }
set spine_west [expr {[tcl::mathfunc::max {*}$pass_east] + $halo_dbu + round($fusion_spine_clearance * $dbu)}]
set spine_east [expr {min([tcl::mathfunc::min {*}$decode_west] - $halo_dbu - round($fusion_spine_clearance * $dbu), \
  $spine_west + round($fusion_lane_width * $dbu))}]
set channel_a [expr {([tcl::mathfunc::max {*}[dict get $rows 0]] + [tcl::mathfunc::min {*}[dict get $rows 1]]) / 2}]
set channel_b [expr {([tcl::mathfunc::max {*}[dict get $rows 2]] + [tcl::mathfunc::min {*}[dict get $rows 3]]) / 2}]

# The lane count is that of the netlist.
set fusion_lanes 0
foreach inst [$block getInsts] {
  if {[regexp {^u_fuse\.g_lane\\?\[([0-9]+)\\?\]\.} [$inst getName] -> lane]} {
    set fusion_lanes [expr {max($fusion_lanes, $lane + 1)}]
  }
}
if {$fusion_lanes == 0} { error "fusion lanes: no fusion lane in the netlist" }
set lane_height [expr {($channel_b - $channel_a) / $fusion_lanes}]

# The gates in the fan-in of a set of registers, back to the first register,
# macro or port on each path.
proc lane_cone {registers} {
  set seen [dict create]
  set pending {}
  foreach inst $registers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[dict exists $seen [$inst getName]] || [[$inst getMaster] isBlock] || [lane_is_register $inst]} continue
    dict set seen [$inst getName] $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend pending [$iterm getNet] }
    }
  }
  dict values $seen
}

set lane_members [dict create]
set gate_lanes [dict create]
for {set lane 0} {$lane < $fusion_lanes} {incr lane} {
  set registers {}
  set own {}
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[string match "u_fuse.g_lane\\\[$lane\\\].*" $name] && [lane_is_register $inst]} {
      lappend registers $inst
      lappend own $inst
      continue
    }
    # Transport bits of this lane: 8 symbol and 4 reliability bits a store.
    if {[regexp {^u_fuse\.transport_(symbols|reliability)\[([0-9]+)\]} $name -> kind bit]} {
      set width [expr {$kind eq "symbols" ? 8 : 4}]
      if {($bit % ($width * $fusion_lanes)) / $width == $lane} { lappend registers $inst }
    }
  }
  set gates [lane_cone $own]
  foreach gate $gates { dict lappend gate_lanes [$gate getName] $lane }
  dict set lane_members $lane [list $registers $gates]
}

for {set lane 0} {$lane < $fusion_lanes} {incr lane} {
  lassign [dict get $lane_members $lane] registers gates
  set y1 [expr {$channel_a + $lane * $lane_height}]
  set y2 [expr {$y1 + $lane_height}]
  set region [odb::dbRegion_create $block fusion_lane_$lane]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $spine_west $y1 $spine_east $y2
  set group [odb::dbGroup_create $region fusion_lane_$lane]
  set count 0
  foreach inst $registers { $group addInst $inst }
  foreach gate $gates {
    # Gates that feed more than one lane stay free.
    if {[llength [dict get $gate_lanes [$gate getName]]] > 1} continue
    $group addInst $gate
    incr count
  }
  puts [format "fusion lane %d: %d registers and %d gates in (%.1f %.1f) (%.1f %.1f)" $lane [llength $registers] $count \
    [expr {$spine_west / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$spine_east / double($dbu)}] [expr {$y2 / double($dbu)}]]
}
