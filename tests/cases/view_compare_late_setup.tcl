# expect: cd_in setup differs by -0.03
# Raises every setup value of cd_ready in the slow model by 30 ps.
lassign $argv views target
set handle [open $views/rfe_slow.lib]
set lines [split [read $handle] \n]
close $handle

# The pin's groups end where its indentation closes. Inside a setup group,
# each quoted row of a values table is shifted.
set pin ""
set check ""
set changed 0
set result {}
foreach line $lines {
  if {[regexp {^    pin\("([^"]+)"\)} $line -> name]} { set pin $name }
  if {[regexp {timing_type : (\w+);} $line -> type]} { set check $type }
  if {[regexp {^      \}} $line]} { set check "" }
  if {$pin eq "cd_ready" && $check eq "setup_rising" && [regexp {^(\s*(?:values\()?)"([^"]+)"(.*)$} $line -> head row tail]} {
    set shifted {}
    foreach value [split $row ,] { lappend shifted [format %.5f [expr {$value + 0.03}]] }
    set line "$head\"[join $shifted ,]\"$tail"
    incr changed
  }
  lappend result $line
}
if {$changed == 0} { error "no setup table of cd_ready in $views/rfe_slow.lib" }
set handle [open $target w]
puts -nonewline $handle [join $result \n]
close $handle
