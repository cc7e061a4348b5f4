# trace: at 'scan_out[2]', not at scan_out[1]
# shift: chain 1: pattern never seen on scan_out[1]
# Swaps the scan inputs of chains 1 and 2 at their first flops, which leaves
# every chain length as it was.
lassign $argv source target
set handle [open $source]
set text [read $handle]
close $handle

foreach index {1 2} {
  set count [regexp -all -- "\\.SCD\\(scan_in\\\[$index\\\]\\)" $text]
  if {$count != 1} { error "scan_in\[$index\] feeds $count SCD pins" }
}
set text [string map {.SCD(scan_in[1]) .SCD(scan_in@) .SCD(scan_in[2]) .SCD(scan_in[1])} $text]
set text [string map {.SCD(scan_in@) .SCD(scan_in[2])} $text]

file mkdir [file dirname $target]
set handle [open $target w]
puts -nonewline $handle $text
close $handle
