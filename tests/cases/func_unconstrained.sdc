# expect: unconstrained or unclocked endpoints
source constraints/func.sdc
unset_output_delay -clock clk_core [get_ports cd_valid]
