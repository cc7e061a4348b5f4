source flow/corners.tcl
read_db $build_dir/5_dpl.odb
read_constraints $::env(SDC_FILE)
source $wire_rc_script
set_dont_use $place_dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]

# FLOORPLAN AS PLACED
# Macro roles come from the instance paths, as in the floorplan stage.
set sym_master [lindex $sram_masters 0]
set pass_boxes {}
set bank_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {(pass|bank)([0-9])} [$inst getName] -> unit index]} {
    error "macro [$inst getName] belongs to no pass store or decode bank"
  }
  set box [$inst getBBox]
  set kind [expr {[[$inst getMaster] getName] eq $sym_master ? "sym" : "map"}]
  dict set ${unit}_boxes $index $kind [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc edge {boxes side} {
  set index [dict get {x_low 0 y_low 1 x_high 2 y_high 3} $side]
  set values {}
  dict for {unit kinds} $boxes { dict for {kind box} $kinds { lappend values [lindex $box $index] } }
  expr {[string match *low $side] ? [tcl::mathfunc::min {*}$values] : [tcl::mathfunc::max {*}$values]}
}
proc row {boxes index side} {
  lindex [dict get $boxes $index sym] [dict get {y_low 1 y_high 3} $side]
}

set core [$block getCoreArea]
set core_low [um [$core yMin]]
set core_high [um [$core yMax]]
set pass_east [expr {[edge $pass_boxes x_high] + $halo}]
set pass_low [edge $pass_boxes y_low]
set pass_high [edge $pass_boxes y_high]
set pass_split [expr {([row $pass_boxes 1 y_high] + [row $pass_boxes 2 y_low]) / 2}]
set decode_west [expr {[edge $bank_boxes x_low] - $halo}]
set decode_low [edge $bank_boxes y_low]
set decode_sym_high [expr {max([row $bank_boxes 0 y_high], [row $bank_boxes 1 y_high])}]

# clk_core enters at the south end of the spine, and the trunk follows the pin upward.
set clock_pin [lindex [[$block findBTerm clk_core] getBPins] 0]
set spine_x [um [[$clock_pin getBBox] xCenter]]
set tap_y [dict create \
  south [expr {($core_low + min($pass_low, $decode_low)) / 2}] \
  channel_a [expr {([row $pass_boxes 0 y_high] + [row $pass_boxes 1 y_low]) / 2}] \
  channel_e [expr {([row $bank_boxes 0 y_high] + [row $bank_boxes 1 y_low]) / 2}] \
  channel_b [expr {([row $pass_boxes 2 y_high] + [row $pass_boxes 3 y_low]) / 2}] \
  north [expr {(max($pass_high, [edge $bank_boxes y_high]) + $core_high) / 2}]]
dict for {region y} $tap_y { puts [format "clock tap %-9s at (%.1f, %.1f)" $region $spine_x $y] }

# REGIONS
# West of the spine a sink takes the channel of its macro pair or a band, east
# of it channel E or a band, and in the spine the nearest tap.
proc region_of {x y} {
  global pass_east pass_low pass_high pass_split decode_west decode_low decode_sym_high tap_y
  if {$x < $pass_east} {
    if {$y < $pass_low} { return south }
    if {$y > $pass_high} { return north }
    return [expr {$y < $pass_split ? "channel_a" : "channel_b"}]
  }
  if {$x > $decode_west} {
    if {$y < $decode_low} { return south }
    if {$y > $decode_sym_high} { return north }
    return channel_e
  }
  set best ""
  dict for {region level} $tap_y {
    if {$best eq "" || abs($y - $level) < abs($y - [dict get $tap_y $best])} { set best $region }
  }
  return $best
}

proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [um [$box xCenter]] [um [$box yCenter]]
}

# SRAM CAPTURE REGISTERS
source flow/capture_moves.tcl

# CLOCK GATES
# Each gate moves to the entry of its cluster: the point of its sinks' box
# nearest the tap of the region where most of them lie.
set core_net [[$block findBTerm clk_core] getNet]
set gates {}
set members {}
foreach iterm [$core_net getITerms] {
  if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq $clock_gate_cell} {
    lappend gates $inst
    continue
  }
  dict lappend members [region_of {*}[pin_center $iterm]] [pin_name $iterm]
}
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set xs {}
  set ys {}
  set votes {}
  foreach iterm [$gated getITerms] {
    if {[$iterm getInst] eq $gate} continue
    lassign [pin_center $iterm] x y
    lappend xs $x
    lappend ys $y
    dict incr votes [region_of $x $y]
  }
  set region [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
  set x [expr {min(max($spine_x, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}]
  set y [expr {min(max([dict get $tap_y $region], [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]
  set width [[$gate getMaster] getWidth]
  $gate setLocation [expr {round($x * $dbu) - $width / 2}] [expr {round($y * $dbu)}]
  $gate setPlacementStatus PLACED
  dict lappend members $region [pin_name [$gate findITerm CLK]]
  puts [format "clock gate %s: %d sinks, %s entry at (%.1f, %.1f)" [$gate getName] [llength $xs] $region $x $y]
}
detailed_placement -max_displacement $detail_max_displacement

# SPARE FLOPS
# The tree builder cannot connect a dont_touch flop, so the spares' flops are
# released until their clock pins hang on the tree.
set spare_flops [get_cells -quiet -filter "ref_name == $spare_flop" spare_*]
unset_dont_touch $spare_flops

# TRUNK
# A root buffer at the pin drives one tap buffer for each region up the spine.
set root [insert_buffer -buffer_cell $clock_root_cell -net [get_nets clk_core] \
  -location [list $spine_x [expr {$core_low + 5.0}]] -buffer_name clk_core_root -net_name clk_core_trunk]
set taps [list $root]
dict for {region pins} $members {
  set tap [insert_buffer -buffer_cell $clock_tap_cell -load_pins [get_pins $pins] \
    -location [list $spine_x [dict get $tap_y $region]] -buffer_name clk_core_$region -net_name clk_core_$region]
  lappend taps $tap
  puts [format "clock region %-9s %5d sinks" $region [llength $pins]]
}
detailed_placement -max_displacement $detail_max_displacement

# TREES
# The trunk stays as placed, and the tree builder balances the leaves below
# the taps and the gates against each other. No buffer distance is given,
# because the tree builder spaces the buffers of long branches itself.
set_dont_touch $taps
set_dont_touch [get_nets -of_objects [get_pins -of_objects $root -filter "direction == output"]]
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew -sink_clustering_buffer $cts_sink_buffer
report_cts -out_file $build_dir/reports/6_cts.rpt
set_dont_touch $spare_flops
source flow/sram_lead.tcl

# REPAIR
# Port budgets follow the tree through the SDC's mean clock arrival.
set ::clock_tree_built 1
estimate_parasitics -placement
budgets_on_wires $::env(SDC_FILE) {estimate_parasitics -placement} {source flow/sram_hold.tcl}
with_mode_pins_free { repair_design -slew_margin $repair_margin -cap_margin $capacitance_margin }
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement $detail_max_displacement
check_placement -verbose
global_connect
check_supplies $power_net $ground_net

# TIMING
estimate_parasitics -placement
set stage cts
source flow/report_stage.tcl

write_db $build_dir/6_cts.odb
write_def $build_dir/6_cts.def
