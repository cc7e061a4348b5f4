# Swap every flop for its scan twin under the same name. The scan enable is
# joined now and the scan data pins once placement orders the chains.
set block [ord::get_db_block]
array set twin $scan_flop_map
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![info exists twin($plain)]} continue
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [[ord::get_db] findMaster $twin($plain)] $name]
  foreach {pin net} $pins { [$scan findITerm $pin] connect $net }
  [$scan findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped"

# Every edge-triggered register must now be a scan flop.
set scan_masters [dict values $scan_flop_map]
set unscanned {}
foreach cell [all_registers -cells -edge_triggered] {
  if {[get_property $cell ref_name] in $sram_masters} continue
  if {[get_property $cell ref_name] ni $scan_masters} { lappend unscanned [get_full_name $cell] }
}
if {[llength $unscanned]} {
  puts [join [lrange $unscanned 0 19] \n]
  error "[llength $unscanned] registers have no scan twin"
}
