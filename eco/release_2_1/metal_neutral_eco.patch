# Three logic-neutral edits on nets with over 3 ns of setup and 0.35 ns of hold slack
# at 7.5 ns, chosen with scripts/metal_candidates.tcl on release 2.1's layouts

# BUFFER ON CLK_CORE
# xnor2 _071607_ into a22oi _091043_, beside group spare_04_01
connect spare_04_01_buf_0/A _020609_
connect spare_04_01_buf_0/X metal_core_buffered
move _091043_/B1 metal_core_buffered

# BUFFER ON CLK_REG
# inv _054881_ into inv _054882_ of the register file, beside group spare_03_01
connect spare_03_01_buf_0/A _003883_
connect spare_03_01_buf_0/X metal_reg_buffered
move _054882_/A metal_reg_buffered

# INVERTER PAIR ON CLK_CORE
# nand2 _073925_ into xnor2 _073926_, beside group spare_05_09
connect spare_05_09_inv_0/A _022927_
connect spare_05_09_inv_0/Y metal_pair_inverted
connect spare_05_09_inv_1/A metal_pair_inverted
connect spare_05_09_inv_1/Y metal_pair_restored
move _073926_/A metal_pair_restored
