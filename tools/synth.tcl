# Arguments: the output folder, the lane count, then the RTL files.
lassign $argv out_dir lanes
set rtl_files [lrange $argv 2 end]
source flow/settings.tcl
set_thread_count $thread_count

# LIBRARIES
read_liberty $slow_cell_lib
foreach lib $slow_macro_libs { read_liberty $lib }
read_lef $tech_lef
set_dont_use $synth_dont_use
set_tie_cells -high $tie_high -low $tie_low

# REGISTERS
# Registers keep their names and stay even where constant or equal, so that the
# sign-off structure check and the equivalence job can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $design_top -parameter LANES=$lanes {*}$rtl_files
link_design
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Clock gates that are always enabled would be folded away without this.
set gates [get_cells -quiet -filter "ref_name == $clock_gate_cell" *]
if {[llength $gates]} { set_dont_touch $gates }

# BUILD
file mkdir $out_dir/synth_stages
synthesize -stages $out_dir/synth_stages
report_results > $out_dir/reports/1_synth_results.rpt
report_cell_usage > $out_dir/reports/1_synth_cells.rpt
report_cell_usage -flat > $out_dir/reports/1_synth_cells_flat.rpt
report_checks -path_count 5 > $out_dir/reports/1_synth_paths.rpt
write_netlist $out_dir/1_synth.v
