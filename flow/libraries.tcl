source flow/settings.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $thread_count

# KIT VIEWS
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_liberty $slow_cell_lib
foreach lib $slow_macro_libs { read_liberty $lib }

source flow/checks.tcl
