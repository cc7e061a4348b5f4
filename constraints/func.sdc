# CLOCKS
# clk_core runs at 120 MHz in the mission and at 133 MHz in the faster speed
# grade. The layout is built at the faster grade and signed off at both, so
# the period comes from CORE_PERIOD where it is set.
set core_period 8.333
if {[info exists ::env(CORE_PERIOD)] && $::env(CORE_PERIOD) ne ""} {
  set core_period $::env(CORE_PERIOD)
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg -period 20.0 [get_ports clk_reg]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Functional mode: scan shift and the reset bypass are off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# TRANSITIONS
# Every net's transition stays at 0.6 ns or less. At the slow corner a flop's
# setup then stays within 0.2 ns of its value at a sharp edge (0.51 against
# 0.32 ns), and a one-x driver keeps to a short net; release 1.3's slowest
# paths ended in edges of 1.0 to 1.4 ns that took 0.64 ns of setup.
set_max_transition 0.6 [current_design]

# PORT DRIVERS AND LOADS
# The hand-off timing views are written without the drivers, because the
# top's own cells drive the ports there.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# READ CHANNEL (clk_core)
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set rc_inputs [get_ports {rc_valid rc_data[*] rc_rel[*] rc_anchor[*] rc_pass[*] rc_first rc_last rc_final}]
# The read channel closes at its final 4.2 ns budget already, so the ECO that
# moves the corrected-data bus leaves these paths alone.
set_input_delay {*}$core_clock -max 4.2 $rc_inputs
set_input_delay {*}$core_clock -min 0.0 $rc_inputs
set_output_delay {*}$core_clock -max 3.3 [get_ports rc_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports rc_ready]

# CORRECTED DATA (clk_core)
# cd_ready drives the load enables of the output and skid registers through one
# gate, because the sender must see the ready of the same cycle.
set_input_delay {*}$core_clock -max 3.3 [get_ports cd_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports cd_ready]
set cd_outputs [get_ports {cd_valid cd_data[*] cd_status[*]}]
set_output_delay {*}$core_clock -max 3.3 $cd_outputs
set_output_delay {*}$core_clock -min 0.0 $cd_outputs

# REGISTER PORT (clk_reg)
set reg_clock [at_mean_arrival clk_reg]
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_clock -max 9.0 $reg_inputs
set_input_delay {*}$reg_clock -min 0.0 $reg_inputs
set_output_delay {*}$reg_clock -max 9.0 $reg_outputs
set_output_delay {*}$reg_clock -min 0.0 $reg_outputs

# SCAN PORTS
# Chain 0 holds the clk_reg registers and chains 1 to 7 the clk_core registers.
set scan_reg_inputs [get_ports {scan_in[0]}]
set scan_reg_outputs [get_ports {scan_out[0]}]
set scan_core_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_core_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$reg_clock -max 10.0 $scan_reg_inputs
set_input_delay {*}$reg_clock -min 0.0 $scan_reg_inputs
set_output_delay {*}$reg_clock -max 10.0 $scan_reg_outputs
set_output_delay {*}$reg_clock -min 0.0 $scan_reg_outputs
set_input_delay {*}$core_clock -max 10.0 $scan_core_inputs
set_input_delay {*}$core_clock -min 0.0 $scan_core_inputs
set_output_delay {*}$core_clock -max 10.0 $scan_core_outputs
set_output_delay {*}$core_clock -min 0.0 $scan_core_outputs

# The chains carry no data while scan_en is held at 0, and their setup is
# timed in the shift mode. Hold stays timed here.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]

# CROSSINGS
# Every path between the asynchronous clocks ends in a two-flop synchronizer or
# in a held register that a synchronized request qualifies. Bound the wire and
# logic delay at 7.0 ns, below the core period of both speed grades, instead of
# timing against unrelated edges, and drop the hold check.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# RESETS
# Resets are asserted asynchronously and reach only the reset synchronizers'
# clear pins here. Bound them like a crossing, since they have no clock.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]
