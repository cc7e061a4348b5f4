# RUN
set base_dir $::env(BASE_DIR)
if {[info exists ::env(ROUTER_THREADS)] && $::env(ROUTER_THREADS) ne ""} {
  set thread_count $::env(ROUTER_THREADS)
}
set_thread_count $thread_count

# FINAL BUDGETS
# Least -max delay of each port group in the ECO's constraints, ns.
set final_budgets {
  cd_ready input 4.0
  cd_* output 4.0
  rc_* input 4.2
}

# EAST PIN PLAN
# The corrected-data bus, from the north-east corner down the east edge. A
# bus range is written from its first pin to its last.
set east_pin_order {cd_data[63:32] cd_status[7:0] cd_valid cd_ready cd_data[31:0]}
set east_pin_layer Metal3
set east_pin_top_margin 10.0          ;# first pin centre below the core's top edge, um
set east_pin_pitch 6.72               ;# 16 Metal3 tracks

# PORT BUFFERS
# Each cd_* port buffer moves to the core's east edge, level with its pin.
set port_buffer_reach 20              ;# largest shift in legalization, whole um

# REPAIR ON EXTRACTED WIRES
set eco_repair_rounds 3
