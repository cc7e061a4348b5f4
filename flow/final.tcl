source flow/corners.tcl
read_db $build_dir/6_repair.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $wire_rc_script

# CHECKS
check_placement -verbose
global_connect
check_supplies $power_net $ground_net
check_antennas -report_file $build_dir/reports/6_antenna.rpt

# The database and DEF are written before extraction, which drops the router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# TIMING
extract_corners $build_dir/6_final.spef
budgets_on_wires $::env(SDC_FILE) [list read_corner_spefs $build_dir/6_final.spef $build_dir]
set stage final
source flow/report_stage.tcl
