source flow/settings.tcl
set build_dir $::env(BUILD_DIR)
set corner $::env(VIEW_CORNER)
# Each speed grade's views go to a folder of their own, views_133 (the build's
# grade) or views_120, as the Makefile names them.
set views_dir $build_dir/views
if {[info exists ::env(VIEW_DIR)] && $::env(VIEW_DIR) ne ""} { set views_dir $::env(VIEW_DIR) }
if {[info exists ::env(ROUTER_THREADS)] && $::env(ROUTER_THREADS) ne ""} {
  set thread_count $::env(ROUTER_THREADS)
}
set_thread_count $thread_count
file mkdir $views_dir

# KIT VIEWS
# One corner a session: with several loaded, the fast view would take the slow
# corner's clock-to-output delays and hide hold misses at the top.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_liberty [set ${corner}_cell_lib]
foreach lib [set ${corner}_macro_libs] { read_liberty $lib }

# LAYOUT
read_db $build_dir/6_final.odb

# EXTRACTION
# Nominal wires with the technology LEF's cut resistances, then the corner's
# capacitance through the unit line of the view's SPEF.
source flow/extraction.tcl
set_cut_resistances
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set nominal_spef $build_dir/rfe_${corner}_nominal.spef
write_spef $nominal_spef
set spef $views_dir/rfe_$corner.spef
scale_spef $nominal_spef $spef [dict get $corner_capacitance $corner]
file delete $nominal_spef

# TIMING
# The views leave the port drivers out, since the top's own cells drive the
# ports, and take the clock tree as built.
set ::clock_tree_built 1
set ::timing_view 1
read_sdc $::env(SDC_FILE)
read_spef $spef

# VIEWS
write_timing_model -library_name rfe_$corner -cell_name rfe $views_dir/rfe_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/rfe.lef
}
