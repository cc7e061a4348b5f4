source flow/corners.tcl
source eco/settings.tcl
source eco/common.tcl
read_db $base_dir/6_final.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $wire_rc_script
set_dont_use $place_dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
check_final_budgets
file delete $build_dir/reports/eco_budgets.rpt $build_dir/reports/eco_disturbance.rpt

# BASE AT THE FINAL BUDGETS
# Each corner reads the base's extraction at its own capacitance, as the base's final stage does.
read_corner_spefs $base_dir/6_final.spef $build_dir
budgets_on_wires $::env(SDC_FILE) [list read_corner_spefs $base_dir/6_final.spef $build_dir]
report_budgets base

# The base's cells, for the disturbance count of every later stage.
set base_cells [counted_cells]
set channel [open $build_dir/base_cells.tcl w]
puts $channel [list set base_cells $base_cells]
close $channel

hold_clock_tree

# PIN ORDER
set order {}
foreach group $east_pin_order {
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $group -> port first last]} {
    set step [expr {$first > $last ? -1 : 1}]
    for {set bit $first} {$bit != $last + $step} {incr bit $step} { lappend order "$port\[$bit\]" }
  } else {
    lappend order $group
  }
}
set bus [lsort [lmap bterm [$block getBTerms] { expr {[string match cd_* [$bterm getName]] ? [$bterm getName] : [continue]} }]]
if {[lsort $order] ne $bus || [llength $order] != [llength [lsort -unique $order]]} {
  error "the east pin order names [llength $order] pins, the design has [llength $bus] cd_* ports, and the two differ"
}

# PORT BUFFERS
# A cd_* port connects to one buffer and nothing else.
proc port_buffer {bterm} {
  set iterms [[$bterm getNet] getITerms]
  set inst [[lindex $iterms 0] getInst]
  set master [$inst getMaster]
  set signals [lmap mterm [$master getMTerms] { expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : $mterm} }]
  if {[llength $iterms] != 1 || [llength $signals] != 2 || ![string match sg13g2_buf_* [$master getName]]} {
    error "[$bterm getName] has no port buffer of its own"
  }
  return $inst
}

# EAST PINS
# Pins lie on Metal3 tracks from the top of the span down, and each port
# buffer goes to the row level with its pin.
set die [$block getDieArea]
set core [$block getCoreArea]
set east_x [expr {double([$die xMax]) / $dbu}]
set track [lindex $track_pitch 1]
set top_y [expr {round(([$core yMax] / double($dbu) - $east_pin_top_margin) / $track) * $track}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_orient [dict create]
foreach row [$block getRows] { dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient] }
set before [snapshot]

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set index 0
foreach name $order {
  set y [expr {$top_y - $index * $east_pin_pitch}]
  place_pin -pin_name $name -layer $east_pin_layer -location [list $east_x $y] \
    -pin_size [list $pin_depth $pin_width] -force_to_die_boundary
  set buffer [port_buffer [$block findBTerm $name]]
  set row [expr {round((round($y * $dbu) - [$core yMin] - $row_height / 2.0) / $row_height)}]
  set x [expr {[$core xMax] - [[$buffer getMaster] getWidth]}]
  set row_y [expr {[$core yMin] + $row * $row_height}]
  $buffer setOrient [dict get $row_orient $row_y]
  $buffer setLocation $x $row_y
  $buffer setPlacementStatus PLACED
  incr index
}
puts [format "east pins: %d pins from y %.2f to %.2f um, pitch %.2f um" \
  [llength $order] $top_y [expr {$top_y - ($index - 1) * $east_pin_pitch}] $east_pin_pitch]

# LEGALIZE
# Fill goes first, and only the moved buffers may move.
remove_fillers
legalize_changed $before [list $port_buffer_reach 10]
check_placement -verbose

# ROUTE
# The moved pins and buffers take new wires, everything else keeps its own.
puts "east pins: [unroute_changed $before] nets routed again"
global_route -end_incremental

filler_placement $fill_cells
global_connect
check_supplies $power_net $ground_net
set_thread_count $thread_count
detailed_route -output_drc $build_dir/reports/eco_pins_drc.rpt -verbose 1 -spread_off_track
write_db $build_dir/eco_pins.odb

# TIMING
extract_corners $build_dir/eco_pins.spef
budgets_on_wires $::env(SDC_FILE) [list read_corner_spefs $build_dir/eco_pins.spef $build_dir]
set stage eco_pins
source flow/report_stage.tcl
report_budgets pins
report_disturbance pins $base_cells
