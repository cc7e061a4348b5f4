source flow/libraries.tcl
read_db $build_dir/2_floorplan.odb

# SUPPLY NETS
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $power_net -pin_pattern {^VDD!$}
add_global_connection -net $power_net -pin_pattern {^VDDARRAY!$}
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $ground_net -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# CORE GRID
# The TopMetal1 straps are also the block's supply pins.
define_pdn_grid -name core_grid -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core_grid -layer $rail_layer -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer $strap_layer -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core_grid -layers [list $rail_layer $strap_layer]

# MACRO GRID
# Metal5 straps cross the macros' upright Metal4 supply pins, which is why the
# macros are never rotated.
define_pdn_grid -name macro_grid -macro -cells $sram_masters -voltage_domains CORE -orient {R0 MX}
add_pdn_stripe -grid macro_grid -layer $macro_strap_layer -width $macro_strap_width \
  -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid macro_grid -layers [list Metal4 $macro_strap_layer]
add_pdn_connect -grid macro_grid -layers [list $macro_strap_layer $strap_layer]

pdngen
check_supplies $power_net $ground_net
check_power_grid -net $power_net
check_power_grid -net $ground_net

write_db $build_dir/3_pdn.odb
write_def $build_dir/3_pdn.def
