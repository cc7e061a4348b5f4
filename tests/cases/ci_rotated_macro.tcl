# expect: illegal macros
source flow/libraries.tcl
read_db $::env(CASE_SOURCE)
set macro [lindex [lsort [lmap inst [[ord::get_db_block] getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]] 0]
$macro setPlacementStatus PLACED
$macro setOrient R90
$macro setPlacementStatus FIRM
write_db $build_dir/3_pdn.odb
