# expect: antenna violations after routing
# Metal2's area ratio falls from 20 to 0.5, below almost every routed gate.
set rule [[[ord::get_db_tech] findLayer Metal2] getDefaultAntennaRule]
$rule setPAR 0.5
