# A hand-off SDC must time clk_core at its grade's period whatever the
# environment holds, so the session sets CORE_PERIOD to a period of no grade
# before it reads the SDC.
source flow/settings.tcl
set netlist $::env(PERIOD_NETLIST)
set sdc $::env(PERIOD_SDC)
set expected $::env(PERIOD_EXPECTED)

# DESIGN
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_liberty $slow_cell_lib
foreach lib $slow_macro_libs { read_liberty $lib }
read_verilog $netlist
link_design $design_top

# CONSTRAINTS
set ::env(CORE_PERIOD) 10.0
read_sdc $sdc

# PERIOD
set clocks [get_clocks -quiet clk_core]
if {[llength $clocks] != 1} {
  puts "sdc period: FAIL, $sdc defines no clk_core"
  exit 1
}
set period [get_property $clocks period]
if {![string is double -strict $period] || abs($period - $expected) > 0.0005} {
  puts "sdc period: FAIL, $sdc times clk_core at $period ns with CORE_PERIOD=10.0, not $expected ns"
  exit 1
}
puts "sdc period: pass, $sdc times clk_core at $period ns with CORE_PERIOD=10.0"
