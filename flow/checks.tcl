# CONSTRAINTS
# Read an SDC and stop if any of its names matches nothing.
# PORT BUDGETS ON THE STAGE'S WIRES
# The SDC's port budgets count from the register nearest the mean clock
# arrival, picked as the SDC is read, so a stage reads it again once the clock
# nets carry the stage's parasitics, and the parasitics after it, because a
# load set later is timed only once they are read again. Picked on bare pins,
# the register's arrival lay 0.13 ns before the extracted tree's mean.
proc budgets_on_wires {sdc parasitics {after {}}} {
  read_constraints $sdc
  uplevel #0 $after
  uplevel #0 $parasitics
}

proc read_constraints {sdc} {
  sta::with_output_to_variable text { read_sdc $sdc }
  puts -nonewline $text
  set misses [regexp -all -line {^\[WARNING STA-[0-9]+\] .* not found\.?$} $text]
  if {$misses} {
    error "$sdc: $misses names match nothing"
  }
}

# Stop on endpoints that no constraint reaches.
proc check_endpoints {report} {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops > $report
  set channel [open $report]
  set text [string trim [read $channel]]
  close $channel
  if {$text ne ""} {
    puts $text
    error "unconstrained or unclocked endpoints, see $report"
  }
}

# MACROS
# Every macro is fixed inside the core, unrotated, on the grid and apart from the others.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name is not fixed" }
    if {[$inst getOrient] ni {R0 MX}} { lappend faults "$name is placed [$inst getOrient]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend faults "$name is off the manufacturing grid" }
    foreach other $macros {
      if {$other eq $inst || [string compare [$other getName] $name] < 0} continue
      set near [$other getBBox]
      if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $macros] == 0} { lappend faults "no macro in the design" }
  if {[llength $faults]} {
    puts [join $faults \n]
    error "[llength $faults] illegal macros"
  }
  puts "macros: [llength $macros] legal"
}

# SUPPLIES
# Every supply pin of every instance sits on the supply net of its kind.
proc check_supplies {power ground} {
  set block [ord::get_db_block]
  set faults 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set want [expr {$kind eq "POWER" ? $power : $ground}]
      if {$net eq "NULL" || [$net getName] ne $want} {
        if {$faults < 20} { puts "[$inst getName]/[[$iterm getMTerm] getName] is not on $want" }
        incr faults
      }
    }
  }
  if {$faults} {
    error "$faults supply pins unconnected"
  }
}

# MODE PINS
# The functional mode holds scan_en and test_mode still, so the timer gives
# their nets no transitions to repair, and sign-off reads their trees against
# the same limits as every other net. Repairs and their counts run with the
# two pins free, and the mode is held again after.
proc with_mode_pins_free {script} {
  set pins [get_ports {scan_en test_mode}]
  unset_case_analysis $pins
  set code [catch {uplevel 1 $script} result]
  set_case_analysis 0 $pins
  return -code $code $result
}
