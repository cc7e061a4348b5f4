if {$argc != 2} {
  puts stderr "usage: tclsh scripts/scan_shift.tcl NETLIST OUT_DIR"
  exit 2
}
lassign $argv netlist out_dir

set chain_count 8
set chain_clocks {clk_reg clk_core clk_core clk_core clk_core clk_core clk_core clk_core}
set scan_enable_port scan_en

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_models [list $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v]
foreach size {512x64 512x32} {
  lappend cell_models $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_${size}_c2_bm_bist.v
}

set faults {}
proc fault {text} {
  global faults
  lappend faults $text
  puts "FAULT: $text"
}

# CELL PINS
# Pin directions come from the simulation models, so the trace sees the cells
# as the simulator does.
foreach model $cell_models {
  set handle [open $model]
  set module ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*module\s+(\w+)} $line -> module]} {
      set inputs($module) {}
      set outputs($module) {}
    } elseif {$module ne "" && [regexp {^\s*(input|output)\s*(?:\[[^]]*\])?\s*([^;]*);} $line -> direction names]} {
      foreach name [split $names ,] { lappend ${direction}s($module) [string trim $name] }
    }
  }
  close $handle
}

# NETLIST
# Every net maps to its driver and its loads. A driver is {inst pin}, {port
# NAME} or {constant VALUE}, and a load is {inst pin} or {port NAME}.
proc net_name {text} {
  set text [string trim $text]
  if {[regexp {^1'b([01])$} $text -> value]} { return "1'b$value" }
  return $text
}

proc connect {inst pin net} {
  global master outputs driver loads pins
  if {$net eq ""} return
  lappend pins($inst) $pin $net
  set base [regsub {\[\d+\]$} $pin ""]
  if {$base in $outputs($master($inst))} {
    if {[info exists driver($net)]} { fault "net $net has two drivers" }
    set driver($net) [list $inst $pin]
  } else {
    lappend loads($net) [list $inst $pin]
  }
}

set start [clock milliseconds]
set handle [open $netlist]
set text [read $handle]
close $handle
set header_end [string first ";" $text]
if {$header_end < 0 || ![regexp {module\s+(\S+)} $text -> top]} {
  puts "scan shift: $netlist holds no module"
  exit 1
}

set instance_count 0
set assign_count 0
foreach statement [split [string range $text [expr {$header_end + 1}] end] ";"] {
  set statement [string trim $statement]
  if {$statement eq "" || $statement eq "endmodule"} continue

  if {[regexp {^(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$} $statement -> direction high low name]} {
    set names [list $name]
    if {$high ne ""} {
      set names {}
      for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} { lappend names "$name\[$bit\]" }
    }
    foreach name $names {
      if {$direction eq "input"} {
        set driver($name) [list port $name]
      } else {
        lappend loads($name) [list port $name]
      }
    }
    continue
  }
  if {[string match "wire*" $statement]} continue

  # an assign acts as a buffer
  if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> left right]} {
    set inst "assign:[incr assign_count]"
    set master($inst) assign
    set inputs(assign) A
    set outputs(assign) X
    connect $inst A [net_name $right]
    connect $inst X [net_name $left]
    continue
  }

  if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> cell inst body]} {
    fault "cannot read statement '[string range $statement 0 80]'"
    continue
  }
  if {![info exists outputs($cell)]} {
    fault "no model for cell $cell of $inst"
    continue
  }
  set master($inst) $cell
  incr instance_count
  foreach {- pin value} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $body] {
    set value [string trim $value]
    if {[string index $value 0] eq "\{"} {
      set bits [split [string trim $value "{}"] ,]
      set index [llength $bits]
      foreach bit $bits { connect $inst "$pin\[[incr index -1]\]" [net_name $bit] }
    } else {
      connect $inst $pin [net_name $value]
    }
  }
}
unset text
foreach net [array names loads] {
  if {[regexp {^1'b([01])$} $net -> value]} { set driver($net) [list constant $value] }
}
puts [format "scan shift: read %d instances of %s in %.1f s" $instance_count $top \
  [expr {([clock milliseconds] - $start) / 1000.0}]]

# CELL KINDS
proc pin_net {inst pin} {
  global pins
  foreach {name net} $pins($inst) { if {$name eq $pin} { return $net } }
  return ""
}

proc is_flop {inst} {
  global master outputs inputs
  set cell $master($inst)
  expr {"CLK" in $inputs($cell) && ("Q" in $outputs($cell) || "Q_N" in $outputs($cell))}
}

proc is_scan_flop {inst} {
  global master inputs
  expr {[is_flop $inst] && "SCD" in $inputs($master($inst)) && "SCE" in $inputs($master($inst))}
}

# one input, one output: a buffer, an inverter or a delay cell
proc is_repeater {inst} {
  global master inputs outputs
  expr {[llength $inputs($master($inst))] == 1 && [llength $outputs($master($inst))] == 1}
}

proc is_inverter {inst} {
  global master
  string match sg13g2_inv_* $master($inst)
}

# TRACING
# Loads of a net, through repeaters, each with its inversion count.
proc reach {net} {
  global loads master inputs outputs
  set found {}
  set queue [list $net 0]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net parity]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    if {![info exists loads($net)]} continue
    foreach load $loads($net) {
      lassign $load inst pin
      if {$inst ne "port" && [is_repeater $inst]} {
        set next [pin_net $inst [lindex $outputs($master($inst)) 0]]
        if {$next ne ""} { lappend queue $next [expr {$parity ^ [is_inverter $inst]}] }
      } else {
        lappend found [list $inst $pin $parity]
      }
    }
  }
  return $found
}

# Driver of a net behind repeaters, with its inversion count. Clock gates are
# looked through as well when asked.
proc source_of {net {through_gates 0}} {
  global driver master inputs
  set parity 0
  for {set depth 0} {$depth < 256} {incr depth} {
    if {![info exists driver($net)]} { return [list none $net $parity] }
    lassign $driver($net) inst pin
    if {$inst in {port constant}} { return [list $inst $pin $parity] }
    if {[llength $inputs($master($inst))] == 0} { return [list constant $inst $parity] }
    if {[is_repeater $inst]} {
      set parity [expr {$parity ^ [is_inverter $inst]}]
      set net [pin_net $inst [lindex $inputs($master($inst)) 0]]
    } elseif {$through_gates && $pin eq "GCLK"} {
      set net [pin_net $inst CLK]
    } else {
      return [list cell $inst $parity]
    }
    if {$net eq ""} { return [list none "" $parity] }
  }
  return [list none loop $parity]
}

proc clock_of {inst} {
  global clock_memo
  set net [pin_net $inst CLK]
  if {![info exists clock_memo($net)]} {
    lassign [source_of $net 1] kind name parity
    set clock_memo($net) [expr {$kind eq "port" ? [list $name $parity] : [list "" 0]}]
  }
  return $clock_memo($net)
}

# A first stage samples a register of the other clock, or a constant as in a
# reset synchronizer. Synchronizer wrappers name it stage1.
proc first_stage {inst clock} {
  if {[regexp {\.stage1(\$|$)} $inst]} { return 1 }
  lassign [source_of [pin_net $inst D]] kind source
  if {$kind eq "constant"} { return 1 }
  if {$kind ne "cell" || ![is_flop $source]} { return 0 }
  expr {[lindex [clock_of $source] 0] ne $clock}
}

# CHAINS
# Spare flops stay off the chains, with their scan inputs tied.
set scan_flops {}
set spare_flops {}
foreach inst [array names master] {
  if {![is_flop $inst]} continue
  if {[string match {spare_*} $inst]} {
    lappend spare_flops $inst
  } elseif {[is_scan_flop $inst]} {
    lappend scan_flops $inst
  } else {
    fault "flop $inst ($master($inst)) has no scan input"
  }
}

set on_chain {}
set lengths {}
set inversions {}
set report {}
for {set index 0} {$index < $chain_count} {incr index} {
  set port "scan_in\[$index\]"
  set want [lindex $chain_clocks $index]
  set length 0
  set parity 0
  set first ""
  set last ""
  if {![info exists driver($port)] || [lindex $driver($port) 0] ne "port"} {
    fault "no port $port"
    lappend lengths 0
    lappend inversions 0
    continue
  }
  set net $port
  set misfits {}
  while 1 {
    set next {}
    set ends {}
    foreach load [reach $net] {
      lassign $load inst pin inverted
      if {$inst eq "port"} {
        if {[string match scan_out* $pin]} { lappend ends [list $pin $inverted] }
      } elseif {$pin eq "SCD"} {
        lappend next [list $inst $inverted]
      }
    }
    if {[llength $next] > 1} {
      fault "chain $index forks after $length flops into [join [lmap item $next { lindex $item 0 }] {, }]"
      break
    }
    if {[llength $next] == 0} {
      if {[llength $ends] != 1 || [lindex $ends 0 0] ne "scan_out\[$index\]"} {
        set names [lmap item $ends { lindex $item 0 }]
        fault "chain $index ends after $length flops at '[join $names {, }]', not at scan_out\[$index\]"
      } else {
        set parity [expr {$parity ^ [lindex $ends 0 1]}]
      }
      break
    }
    lassign [lindex $next 0] flop inverted
    if {![is_scan_flop $flop]} { fault "chain $index reaches SCD of $flop, which is no scan flop"; break }
    if {[dict exists $on_chain $flop]} {
      fault "chain $index meets $flop again, which is on chain [dict get $on_chain $flop]"
      break
    }
    dict set on_chain $flop $index
    set parity [expr {$parity ^ $inverted}]
    incr length
    if {$first eq ""} { set first $flop }
    set last $flop

    lassign [clock_of $flop] clock clock_inverted
    if {$clock ne $want} {
      dict lappend misfits "flops not clocked by $want" $flop
    } elseif {$clock_inverted} {
      dict lappend misfits "flops on the falling edge of $clock" $flop
    }
    lassign [source_of [pin_net $flop SCE]] kind name enable_inverted
    if {$kind ne "port" || $name ne $scan_enable_port || $enable_inverted} {
      dict lappend misfits "flops whose SCE is not driven by $scan_enable_port" $flop
    }

    set net [pin_net $flop Q]
    if {$net eq ""} { fault "chain $index stops at $flop, whose Q is open"; break }
  }
  dict for {kind flops} $misfits {
    fault "chain $index holds [llength $flops] $kind, such as [lindex $flops 0]"
  }
  if {$last ne "" && [first_stage $last $want]} {
    fault "chain $index ends on $last, a synchronizer's first stage"
  }
  lappend lengths $length
  lappend inversions $parity
  lappend report [format "%-5d %-8s %6d %-8s %s" $index $want $length \
    [expr {$parity ? "yes" : "no"}] "$first ... $last"]
}

# Every clock gate must open in shift.
foreach inst [array names master] {
  if {"GCLK" ni $outputs($master($inst))} continue
  lassign [source_of [pin_net $inst SCE]] kind name enable_inverted
  if {$kind ne "port" || $name ne $scan_enable_port || $enable_inverted} {
    fault "test enable of clock gate $inst is not driven by $scan_enable_port"
  }
}

set stray [lmap flop $scan_flops { expr {[dict exists $on_chain $flop] ? [continue] : $flop} }]
if {[llength $stray]} {
  fault "[llength $stray] of [llength $scan_flops] scan flops lie on no chain, such as [lrange [lsort $stray] 0 2]"
}
foreach port [array names loads scan_out*] {
  if {![regexp {^scan_out\[(\d+)\]$} $port -> index] || $index >= $chain_count} { fault "port $port has no chain" }
}
if {[llength [array names loads scan_out*]] != $chain_count} {
  fault "[llength [array names loads scan_out*]] scan_out ports, not $chain_count"
}
if {[llength [array names driver scan_in*]] != $chain_count} {
  fault "[llength [array names driver scan_in*]] scan_in ports, not $chain_count"
}

# RESULTS
file mkdir $out_dir
set handle [open $out_dir/chains.rpt w]
puts $handle "netlist $netlist"
puts $handle "chain clock    length inverted first ... last"
puts $handle [join $report \n]
puts $handle "[llength $scan_flops] scan flops, [dict size $on_chain] on chains, [llength $faults] faults"
puts $handle [join [lmap item $faults { string cat "FAULT: " $item }] \n]
close $handle

# The testbench reads the chain lengths and inversions as plusargs.
set handle [open $out_dir/chains.f w]
for {set index 0} {$index < $chain_count} {incr index} {
  puts $handle "+chain_length$index=[lindex $lengths $index]"
  puts $handle "+chain_inverted$index=[lindex $inversions $index]"
}
close $handle

puts "chain clock    length inverted first ... last"
puts [join $report \n]
puts "scan shift: [llength $scan_flops] scan flops, [dict size $on_chain] on $chain_count chains, [llength $spare_flops] spare flops off the chains"
if {[llength $faults]} {
  puts "scan shift: chains FAILED with [llength $faults] faults"
  exit 1
}
