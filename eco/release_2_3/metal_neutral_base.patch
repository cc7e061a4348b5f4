# Three logic-neutral edits on nets with over 3 ns of setup and 0.35 ns of hold slack
# at 7.5 ns, chosen with scripts/metal_candidates.tcl on release 2.3's layouts

# BUFFER ON CLK_CORE
# xnor2 _052335_ into xor2 _074040_, beside group spare_06_08
connect spare_06_08_buf_0/A _001362_
connect spare_06_08_buf_0/X metal_core_buffered
move _074040_/A metal_core_buffered

# BUFFER ON CLK_REG
# nand2 _072236_ into nand3 _085480_ of the register file, beside group spare_03_00
connect spare_03_00_buf_0/A _021263_
connect spare_03_00_buf_0/X metal_reg_buffered
move _085480_/C metal_reg_buffered

# INVERTER PAIR ON CLK_CORE
# a22oi _056959_ into nor4 _056960_, beside group spare_05_08
connect spare_05_08_inv_0/A _005986_
connect spare_05_08_inv_0/Y metal_pair_inverted
connect spare_05_08_inv_1/A metal_pair_inverted
connect spare_05_08_inv_1/Y metal_pair_restored
move _056960_/D metal_pair_restored
