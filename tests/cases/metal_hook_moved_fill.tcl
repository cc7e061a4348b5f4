# expect: cells added, removed, moved or resized
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + 480}] $y
  break
}
