source flow/settings.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $thread_count

# KIT VIEWS
# Setup is repaired at the slow corner and hold at both.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
define_corners slow fast
read_liberty -corner slow $slow_cell_lib
foreach lib $slow_macro_libs { read_liberty -corner slow $lib }
read_liberty -corner fast $fast_cell_lib
foreach lib $fast_macro_libs { read_liberty -corner fast $lib }

source flow/checks.tcl
source flow/extraction.tcl
