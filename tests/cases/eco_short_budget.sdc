# expect: cd_data[5] output delay 3.3000 ns is below the final 4.0 ns
source constraints/eco_func.sdc
set_output_delay {*}$core_clock -max 3.3 [get_ports {cd_data[5]}]
