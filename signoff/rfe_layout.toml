# BASE REVISION
# The base layout, with the corrected-data bus on the north edge, as read by
# both speed grades' configurations.
[files]
synth = "build/rfe/1_synth.v"
def = "build/rfe/6_final.def"
gds = "build/rfe/6_final.gds"

# FROZEN
# Release 2.0 is built again at 7.5 ns on release 1.3's footprint: the outline,
# the pins with their shapes, edges and order, and the ports stay as release
# 1.3's base layout has them. That footprint is release 1.2's, rebuilt from its
# own commit by make release-1-2, since revision 1.3 changed metal and vias
# alone. The SRAMs' places and the grid are compared by the footprint check.
[frozen]
start = "build/release_1_2/src/build/rfe/6_final.def"
keep = ["pins", "pin_order", "outline", "ports"]
reason = "release 2.0 closes the same block at 133 MHz in release 1.3's footprint, so that the top keeps its floorplan"

# Functional ports keep their func budgets in shift, at the 40 ns tester clock.
[[timing.port]]
name = "rc_*"
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "cd_*"
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 20

