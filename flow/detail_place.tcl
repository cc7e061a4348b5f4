source flow/libraries.tcl
read_db $build_dir/4_gpl.odb
read_constraints $::env(SDC_FILE)
source $wire_rc_script
set_dont_use $place_dont_use

# PORT BUFFERS
# Sign-off wants a buffer between every switching port and its logic, and the
# outputs come straight from registers. They go in ahead of the first repair,
# which would otherwise buffer some port nets itself (the resets, once the
# mode pins are free) and leave a later repair free to take those buffers out.
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell

# SRAM CAPTURE REGISTERS
# Beside their pins before the first repair, which then sees short read nets.
source flow/capture_moves.tcl

# REPAIR
# Buffer trees for scan_en, the resets and other wide nets, then slew,
# capacitance and fan-out.
estimate_parasitics -placement
with_mode_pins_free { repair_design }

# LEGALIZE
detailed_placement -max_displacement $detail_max_displacement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies $power_net $ground_net

# TIMING
estimate_parasitics -placement
source flow/report_timing.tcl

write_db $build_dir/5_dpl.odb
write_def $build_dir/5_dpl.def
write_verilog $build_dir/5_dpl.v
