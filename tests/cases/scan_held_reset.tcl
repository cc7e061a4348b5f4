# trace: pass
# shift: chain 6: pattern never seen on scan_out[6]
# Ties the reset of the 50th flop of chain 6 low. The chain is intact, so only
# the shift sees it.
lassign $argv source target
set handle [open $source]
set text [read $handle]
close $handle

# Each step finds the flop whose SCD is the net, and takes its Q net. An
# escaped name ends in a space.
set net {scan_in[6]}
for {set step 0} {$step < 50} {incr step} {
  set pin [expr {[string index $net 0] eq "\\" ? ".SCD($net )" : ".SCD($net)"}]
  set at [string first $pin $text]
  if {$at < 0 || [string first $pin $text [expr {$at + 1}]] >= 0} { error "net $net feeds no single SCD pin" }
  set begin [string last ";" $text $at]
  set end [string first ";" $text $at]
  set flop [string range $text $begin $end]
  if {![regexp {\.Q\(\s*(\S+)\s*\)} $flop -> net]} { error "no Q at step $step" }
}
if {![regexp {sg13g2_tielo\s+\S+\s*\(\.L_LO\(\s*(\S+)\s*\)\)} $text -> low]} { error "no tie-low cell" }
if {[string index $low 0] eq "\\"} { append low " " }
if {![regexp -indices {\.RESET_B\([^()]*\)} $flop reset]} { error "flop has no reset pin" }
set text [string replace $text [expr {$begin + [lindex $reset 0]}] [expr {$begin + [lindex $reset 1]}] ".RESET_B($low)"]

file mkdir [file dirname $target]
set handle [open $target w]
puts -nonewline $handle $text
close $handle
