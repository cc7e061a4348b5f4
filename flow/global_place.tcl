source flow/libraries.tcl
read_db $build_dir/3_pdn.odb
read_constraints $::env(SDC_FILE)
source $wire_rc_script
set_dont_use $place_dont_use

# TIE CELLS
# Each tied pin gets its own tie cell, which placement puts beside it. Repair
# merges neighbours again, and neighbouring SRAM pins share one from the start.
repair_tie_fanout [join $tie_low /]
repair_tie_fanout [join $tie_high /]
source flow/tie_sharing.tcl

# SYNTHESIS BUFFERS
# Placement keeps its own repairs out of the netlist, so synthesis's buffer
# trees, built before any cell had a place, are taken out here and repair
# buffers the placed nets.
remove_buffers

# PLACEMENT
source flow/capture_strips.tcl
source flow/fusion_lanes.tcl
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density -pad_left 1 -pad_right 1

# The chains are stitched on legal places, and the keep-out check holds from here on.
detailed_placement -max_displacement $detail_max_displacement

# SCAN CHAINS
source flow/scan_stitch.tcl

# SPARES
source flow/spares.tcl

# CHECKS
global_connect
check_macros
check_supplies $power_net $ground_net
file mkdir $build_dir/reports
check_endpoints $build_dir/reports/4_gpl_endpoints.rpt
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build_dir/4_gpl.odb
write_def $build_dir/4_gpl.def
write_verilog $build_dir/4_gpl.v
