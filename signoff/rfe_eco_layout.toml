# ECO REVISION
# The ECO layout, with the corrected-data bus moved to the east edge, as read
# by both speed grades' configurations.
[files]
synth = "build/rfe/1_synth.v"
def = "build/rfe_eco/6_final.def"
gds = "build/rfe_eco/6_final.gds"

# FROZEN
# The ECO starts from the base's final layout. Only the corrected-data pins may
# change, and the clock tree keeps every cell, place and sink.
[frozen]
start = "build/rfe/6_final.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
except = ["cd_*"]
reason = "the corrected-data bus moves from the north edge to the east edge, so its 74 pins change place, edge and order"

# At most 4% of the base's standard cells are added, removed, moved or resized.
# The base's count is the final count less the added cells and with the removed
# ones. Fill, antenna diodes and macros are not counted.
[[goal]]
figure = "disturbed_cells"
value = "cells_added + cells_removed + cells_moved + cells_resized"

[[goal]]
figure = "disturbed_pct"
value = "100 * (cells_added + cells_removed + cells_moved + cells_resized) / (placed_cells - cells_added + cells_removed)"
max = 4

# FINAL BUDGETS
# The read channel's inputs take 4.2 ns and the corrected-data bus 4.0 ns, in
# func and, at the 40 ns tester clock, in shift. rc_ready keeps 3.3 ns.
[[timing.port]]
name = "rc_*"
input_ns = [0.0, 4.2]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "cd_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 20

