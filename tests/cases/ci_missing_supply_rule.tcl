# expect: supply pins unconnected
source flow/libraries.tcl
read_db $::env(CASE_SOURCE)
clear_global_connect
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
foreach inst [[ord::get_db_block] getInsts] {
  set pin [$inst findITerm VDDARRAY!]
  if {$pin ne "NULL"} { $pin disconnect }
}
write_db $build_dir/3_pdn.odb
