# expect: names match nothing
source constraints/func.sdc
set_false_path -to [get_ports cd_date*]
