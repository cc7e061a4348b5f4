# trace: a synchronizer's first stage
# shift: pass
# Moves the first synchronizer stage1 of chain 0 to the end of the chain. The
# chain still shifts, so only the trace sees it.
lassign $argv source target
set handle [open $source]
set text [read $handle]
close $handle

proc flop_at {net} {
  global text
  set pin [expr {[string index $net 0] eq "\\" ? ".SCD($net )" : ".SCD($net)"}]
  set at [string first $pin $text]
  if {$at < 0} { return "" }
  if {[string first $pin $text [expr {$at + 1}]] >= 0} { error "net $net feeds several SCD pins" }
  list [string last ";" $text $at] [string first ";" $text $at]
}

proc pin_of {range pin} {
  global text
  if {![regexp "\\.$pin\\(\\s*(\\S+)\\s*\\)" [string range $text {*}$range] -> net]} { error "no pin $pin" }
  return $net
}

proc reconnect {range pin net} {
  global text
  lassign $range begin end
  if {[string index $net 0] eq "\\"} { append net " " }
  set statement [regsub "\\.$pin\\(\[^()\]*\\)" [string range $text $begin $end] ".$pin\($net\)"]
  set text [string replace $text $begin $end $statement]
}

# CHAIN 0
set net {scan_in[0]}
set stage ""
while {[set range [flop_at $net]] ne ""} {
  regexp {^;\s*\S+\s+(\S+)} [string range $text {*}$range] -> name
  if {$stage eq "" && [regexp {\.stage1\$} $name]} { set stage $range }
  set last $range
  set net [pin_of $range Q]
}
if {$stage eq "" || $stage eq $last} { error "chain 0 holds no stage1 before its end" }

# MOVE
# Edits go from the end of the file backwards, so earlier offsets hold.
set previous [pin_of $stage SCD]
set stage_out [pin_of $stage Q]
set last_out [pin_of $last Q]
set next [flop_at $stage_out]
set port [string first ".X(scan_out\[0\])" $text]
if {$port < 0} { error "scan_out\[0\] has no buffer" }
set buffer [list [string last ";" $text $port] [string first ";" $text $port]]
set edits [list [list $stage SCD $last_out] [list $next SCD $previous] [list $buffer A $stage_out]]
foreach edit [lsort -integer -decreasing -index {0 0} $edits] { reconnect {*}$edit }

file mkdir [file dirname $target]
set handle [open $target w]
puts -nonewline $handle $text
close $handle
