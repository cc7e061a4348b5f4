# expect: rc_valid has no setup path
# Drops every timing group of rc_valid from the slow model.
lassign $argv views target
set handle [open $views/rfe_slow.lib]
set lines [split [read $handle] \n]
close $handle

# A timing group opens and closes at the same indentation inside the pin.
set pin ""
set dropping 0
set dropped 0
set result {}
foreach line $lines {
  if {[regexp {^    pin\("([^"]+)"\)} $line -> name]} { set pin $name }
  if {$pin eq "rc_valid" && [regexp {^      timing\(\) \{} $line]} {
    set dropping 1
    incr dropped
  }
  if {!$dropping} { lappend result $line }
  if {$dropping && [regexp {^      \}} $line]} { set dropping 0 }
}
if {$dropped == 0} { error "no timing group of rc_valid in $views/rfe_slow.lib" }
set handle [open $target w]
puts -nonewline $handle [join $result \n]
close $handle
