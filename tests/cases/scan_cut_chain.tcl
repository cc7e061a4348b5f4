# trace: chain 5 ends after 100 flops at '', not at scan_out[5]
# shift: chain 5: pattern never seen on scan_out[5]
# Leaves the SCD pin of the 101st flop of chain 5 open.
lassign $argv source target
set handle [open $source]
set text [read $handle]
close $handle

# Each step finds the flop whose SCD is the net, and takes its Q net. An
# escaped name ends in a space.
set net {scan_in[5]}
for {set step 0} {$step < 101} {incr step} {
  set pin [expr {[string index $net 0] eq "\\" ? ".SCD($net )" : ".SCD($net)"}]
  set at [string first $pin $text]
  if {$at < 0 || [string first $pin $text [expr {$at + 1}]] >= 0} { error "net $net feeds no single SCD pin" }
  set begin [string last ";" $text $at]
  set end [string first ";" $text $at]
  if {![regexp {\.Q\(\s*(\S+)\s*\)} [string range $text $begin $end] -> net]} { error "no Q at step $step" }
}
set text [string replace $text $at [expr {$at + [string length $pin] - 1}] ".SCD()"]

file mkdir [file dirname $target]
set handle [open $target w]
puts -nonewline $handle $text
close $handle
