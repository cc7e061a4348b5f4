source flow/settings.tcl
set build_dir $::env(BUILD_DIR)
set corner $::env(VIEW_CORNER)
set views_dir $build_dir/views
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
# The database keeps the wire estimate's cut resistances, a tenth of the LEF's, so set sign-off's.
set tech [ord::get_db_tech]
foreach {layer resistance} {Cont 22 Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2} {
  [$tech findLayer $layer] setResistance $resistance
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set nominal_spef $build_dir/rfe_${corner}_nominal.spef
write_spef $nominal_spef

# CORNER CAPACITANCE
# The router has no adjust_rc. The corner's factor goes into the unit line
# instead, which scales every ground and coupling capacitance of the file and
# leaves the resistances nominal, as in sign-off's extraction.
set capacitance_factor [dict get {slow 1.12 fast 0.88} $corner]
set spef $views_dir/rfe_$corner.spef
set reader [open $nominal_spef r]
set writer [open $spef w]
fconfigure $reader -translation binary
fconfigure $writer -translation binary
set scaled 0
while {[gets $reader line] >= 0} {
  if {[string match {\*C_UNIT *} $line]} {
    if {$line ne "*C_UNIT 1 PF"} { error "unexpected capacitance unit in $nominal_spef: $line" }
    puts $writer "*C_UNIT $capacitance_factor PF"
    set scaled 1
    break
  }
  puts $writer $line
}
if {!$scaled} { error "no capacitance unit in $nominal_spef" }
fcopy $reader $writer
close $reader
close $writer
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
