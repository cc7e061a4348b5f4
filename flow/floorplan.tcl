source flow/libraries.tcl
read_verilog $build_dir/1_synth.v
link_design $design_top
read_constraints $::env(SDC_FILE)
source $wire_rc_script

set block [ord::get_db_block]
proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc dbu {value} { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }

# AREA
# Standard cells count with their scan twins and the expected repair growth.
array set twin $scan_flop_map
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[info exists twin([$master getName])]} {
    set scan [[ord::get_db] findMaster $twin([$master getName])]
    set area [expr {[um [$scan getWidth]] * [um [$scan getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}
set placed_cell_area [expr {$cell_area * $placement_growth}]

# OUTLINE
set sym_master [[ord::get_db] findMaster [lindex $sram_masters 0]]
set map_master [[ord::get_db] findMaster [lindex $sram_masters 1]]
set sym_width [um [$sym_master getWidth]]
set map_width [um [$map_master getWidth]]
set macro_height [um [$sym_master getHeight]]
set pass_width [expr {$sym_width + $map_width + 3 * $halo}]
set decode_width [expr {2 * $map_width + 3 * $halo}]
set stacked_width [expr {$sym_width + 2 * $halo}]
lassign $core_outline core_width core_height
set least_width [expr {$west_strip + $pass_width + $spine_width}]

# A core narrower than the macro rows stacks the two map macros of the decode
# cluster, which then mirrors the pass cluster.
set stacked [expr {$core_width < $least_width + $decode_width}]
if {$stacked} {
  set decode_width $stacked_width
}

foreach lib [[ord::get_db] getLibs] {
  set core_site [$lib findSite $site]
  if {$core_site ne "NULL"} break
}
set site_width [um [$core_site getWidth]]
set row_height [um [$core_site getHeight]]
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set margin_x [expr {10 * $site_width}]
set margin_y [expr {$row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um (%.1f%% utilization), die %.1f x %.1f um%s" \
  $placed_cell_area $macro_area $core_width $core_height [expr {100 * ($placed_cell_area + $macro_area) / ($core_width * $core_height)}] \
  $die_width $die_height [expr {$stacked ? ", map macros stacked" : ""}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
# Tracks on the cells' grid rather than the platform's, which misses it.
foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch [lindex $track_pitch 0] -y_offset 0 -y_pitch [lindex $track_pitch 1]
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# MACROS
# Roles come from the instance paths (pass or bank, and its index) of the macros
# found by master name.
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {![regexp {(pass|bank)([0-9])} [$inst getName] -> unit index]} {
      error "macro [$inst getName] belongs to no pass store or decode bank"
    }
    dict set found $unit$index $inst
  }
  if {[lsort [dict keys $found]] ne {bank0 bank1 pass0 pass1 pass2 pass3}} {
    error "$master has instances for [lsort [dict keys $found]], not for pass0 to pass3, bank0 and bank1"
  }
  return $found
}
set symbol_macros [macros_of [lindex $sram_masters 0]]
set small_macros [macros_of [lindex $sram_masters 1]]

# Place a macro by the lower left corner of its outline, and keep cells out of
# its halo on every edge but the pin edge. The pin edge stands clear of a row
# boundary, so that pins under a strap escape past the via stack on the rail.
set keepouts {}
proc place_macro_at {inst x y orient} {
  global halo keepouts macro_height pin_edge_clearance site_width
  if {$orient eq "R0"} {
    set y [expr {[on_row $y] + $pin_edge_clearance}]
  } else {
    set y [expr {[on_row [expr {$y + $macro_height}]] - $pin_edge_clearance - $macro_height}]
  }
  $inst setOrient $orient
  $inst setLocation 0 0
  set box [$inst getBBox]
  set x [dbu [expr {round($x / $site_width) * $site_width}]]
  set y [dbu $y]
  $inst setLocation [expr {$x - [$box xMin]}] [expr {$y - [$box yMin]}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set below [expr {$orient eq "R0" ? 0 : [dbu $halo]}]
  set above [expr {$orient eq "R0" ? [dbu $halo] : 0}]
  lappend keepouts [list [expr {[$box xMin] - [dbu $halo]}] [expr {[$box yMin] - $below}] \
    [expr {[$box xMax] + [dbu $halo]}] [expr {[$box yMax] + $above}]]
}

set core [$block getCoreArea]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]
proc on_row {y} {
  global core_y row_height
  expr {$core_y + round(($y - $core_y) / $row_height) * $row_height}
}

# Pass cluster: rows 0 and 1 face channel A, rows 2 and 3 face channel B.
set pass_height [expr {4 * $macro_height + 2 * $channel_height + $pair_gap}]
set sym_x [expr {$core_x + $west_strip + $halo}]
set rel_x [expr {$sym_x + $sym_width + $halo}]
set row_y(0) [expr {$core_y + ($core_height - $pass_height) / 2}]
set row_y(1) [expr {$row_y(0) + $macro_height + $channel_height}]
set row_y(2) [expr {$row_y(1) + $macro_height + $pair_gap}]
set row_y(3) [expr {$row_y(2) + $macro_height + $channel_height}]
foreach row {0 1 2 3} orient {MX R0 MX R0} {
  place_macro_at [dict get $symbol_macros pass$row] $sym_x $row_y($row) $orient
  place_macro_at [dict get $small_macros pass$row] $rel_x $row_y($row) $orient
}

# Decode cluster: both symbol macros face channel E, the map row sits back to
# back with D1 sym and faces north.
set decode_x [expr {$core_x + $core_width - $decode_width + $halo}]
if {$stacked} {
  set decode_height $pass_height
} else {
  set decode_height [expr {3 * $macro_height + $channel_height + $pair_gap}]
}
set d0_y [expr {$core_y + ($core_height - $decode_height) / 2}]
set d1_y [expr {$d0_y + $macro_height + $channel_height}]
set map_y [expr {$d1_y + $macro_height + $pair_gap}]
place_macro_at [dict get $symbol_macros bank0] $decode_x $d0_y MX
place_macro_at [dict get $symbol_macros bank1] $decode_x $d1_y R0
if {$stacked} {
  set top_y [expr {$map_y + $macro_height + $channel_height}]
  place_macro_at [dict get $small_macros bank1] $decode_x $map_y MX
  place_macro_at [dict get $small_macros bank0] $decode_x $top_y R0
} else {
  place_macro_at [dict get $small_macros bank0] $decode_x $map_y MX
  place_macro_at [dict get $small_macros bank1] [expr {$decode_x + $map_width + $halo}] $map_y MX
}
check_macros

# The channels as placed, 2 um in from the macro edges.
proc channel {below above} {
  list [expr {[um [[$below getBBox] yMax]] + 2.0}] [expr {[um [[$above getBBox] yMin]] - 2.0}]
}
set channel_a [channel [dict get $symbol_macros pass0] [dict get $symbol_macros pass1]]
set channel_b [channel [dict get $symbol_macros pass2] [dict get $symbol_macros pass3]]

# KEEP-OUTS
# Rows are cut under each macro and its halo, and a placement blockage covers
# the same box.
proc cut_row {row boxes} {
  set block [ord::get_db_block]
  set box [$row getBBox]
  set site [$row getSite]
  set step [$site getWidth]
  set start [$box xMin]
  set spans {}
  foreach keepout [lsort -integer -index 0 $boxes] {
    lassign $keepout x1 y1 x2 y2
    if {$y2 <= [$box yMin] || $y1 >= [$box yMax] || $x2 <= $start || $x1 >= [$box xMax]} continue
    if {$x1 > $start} { lappend spans $start $x1 }
    set start [expr {max($start, $x2)}]
  }
  if {$start == [$box xMin]} return
  if {$start < [$box xMax]} { lappend spans $start [$box xMax] }
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  set part 0
  foreach {x1 x2} $spans {
    set first [expr {int(ceil(double($x1 - [$box xMin]) / $step)) * $step + [$box xMin]}]
    set count [expr {($x2 - $first) / $step}]
    if {$count < 10} continue
    odb::dbRow_create $block ${name}_$part $site $first $y $orient HORIZONTAL $count $step
    incr part
  }
}
foreach row [$block getRows] { cut_row $row $keepouts }
foreach keepout $keepouts {
  odb::dbBlockage_create $block {*}$keepout
}

# PINS
# Release 2.0 keeps release 1.3's pins, so that the top keeps its floorplan:
# each signal pin goes to its recorded place, layer and shape. The read
# channel enters level with channels A and B, the corrected data at the east
# end of the north edge, clk_core at the south end of the spine and the rest
# on the south edge, the scan pins as one ordered group and the register
# buses in bit order. flow/pin_places.tcl is generated from release 1.3's
# base layout (make pin-places).
source flow/pin_places.tcl

# SCAN FLOPS
source flow/scan_swap.tcl

write_db $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
