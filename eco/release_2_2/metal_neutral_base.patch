# Three logic-neutral edits on nets with over 3 ns of setup and 0.35 ns of hold slack
# at 7.5 ns, chosen with scripts/metal_candidates.tcl on release 2.2's layouts

# BUFFER ON CLK_CORE
# nand2 _063759_ into xnor2 _063763_, beside group spare_06_02
connect spare_06_02_buf_0/A _013044_
connect spare_06_02_buf_0/X metal_core_buffered
move _063763_/A metal_core_buffered

# BUFFER ON CLK_REG
# nand2 _069689_ into nand3 _087363_ of the register file, beside group spare_03_00
connect spare_03_00_buf_0/A _018974_
connect spare_03_00_buf_0/X metal_reg_buffered
move _087363_/C metal_reg_buffered

# INVERTER PAIR ON CLK_CORE
# nand2 _064044_ into xnor2 _073804_, beside group spare_05_09
connect spare_05_09_inv_0/A _013329_
connect spare_05_09_inv_0/Y metal_pair_inverted
connect spare_05_09_inv_1/A metal_pair_inverted
connect spare_05_09_inv_1/Y metal_pair_restored
move _073804_/A metal_pair_restored
