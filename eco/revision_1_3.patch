# Revision 1.3 on the final layouts of release 1.2, base and ECO alike, whose
# cells and nets carry the same names here. Five registers change their next
# state. Two changes are pin moves onto nets that already carry what they
# need, and three take five spares of group spare_03_00, the nearest group to
# the register file, at about (0.80 mm, 0.09 mm). Distances are Manhattan,
# between cell origins, from each spare to the cell of the old logic that it
# joins. Polarities are those of the flip-flops, and limit[2] and
# config_enable hold their complements.

# U_ALIGN.RC_READY, CLK_CORE
# old: valid & (enable | set open) & no fill & no end & set state below 2 & room
# new: valid & enable & no fill & no end & set state below 2 & room
# nand2 _070789_ forms (enable | set open) from _009368_ (set idle) and
# _000011_ (enable, inverted). With both inputs on _000011_ it gives enable
# alone. _000011_ already reaches the cell, 0 um.
move _070789_/A _000011_

# U_REGS.U_PORT.LIMIT[0], CLK_REG
# old: a write to 0x03 stores ~w2 & (w0 | ~w1) of w = write data [2:0]
# new: a write to 0x03 stores ~w2 & w0 (0 writes 4, which has bit 0 clear)
# nor2 _080027_ feeds the a221oi of the register the term "enable & w1 & ~w0"
# through nand2 _029416_ = ~(enable & w1). On _029414_ = ~enable instead it
# gives "enable & ~w0", so a write of 0 clears the bit. The driver of
# _029414_ stands 20 um from the nor2.
move _080027_/B _029414_

# U_REGS.U_PORT.LIMIT[2], CLK_REG
# old: a write to 0x03 stores w2
# new: a write to 0x03 stores w2 | (w1 == 0 & w0 == 0)
# The a22oi _080031_ takes the stored value on its B1 pin. The aoi21 with both
# A inputs on w1 gives nor(w1, w0), and the mux passes w2, or 1 where that is
# 1. The aoi21 stands 79 um and the mux2 97 um from the a22oi at
# (885.6, 98.3).
connect spare_03_00_aoi21_0/A1 u_regs.u_port.write_low\[1\]
connect spare_03_00_aoi21_0/A2 u_regs.u_port.write_low\[1\]
connect spare_03_00_aoi21_0/B1 u_regs.u_port.write_low\[0\]
connect spare_03_00_aoi21_0/Y rev13_limit_zero
connect spare_03_00_mux2_0/S rev13_limit_zero
connect spare_03_00_mux2_0/A1 rev13_limit_zero
connect spare_03_00_mux2_0/A0 u_regs.u_port.write_low\[2\]
connect spare_03_00_mux2_0/X rev13_limit_high
move _080031_/B1 rev13_limit_high

# READ OF 0x00
# _022765_ (and2 _073375_) is high for an access to address 0x00, and
# already drives 6 pins of the ID value. The spare buffer takes it to the two
# new gates, so that its fanout stays at 7. Buffer 103 um from _073375_.
connect spare_03_00_buf_0/A _022765_
connect spare_03_00_buf_0/X rev13_read_id

# U_REGS.U_PORT.REG_RDATA[8], CLK_REG
# old: an access to 0x00 loads 1 (version 0x01)
# new: an access to 0x00 loads 0 (version 0x02)
# _037212_ is the complement of the old next state. nor(_037212_, read of
# 0x00) keeps it and clears bit 8 on the ID read. Spare 95 um from the
# a22oi at (904.8, 90.7) and 98 um from the register at (900.0, 83.2).
connect spare_03_00_nor2_0/A _037212_
connect spare_03_00_nor2_0/B rev13_read_id
connect spare_03_00_nor2_0/Y rev13_rdata8
move u_regs.u_port.reg_rdata\[8\]$_DFFE_PP0P_/D rev13_rdata8

# U_REGS.U_PORT.REG_RDATA[9], CLK_REG
# old: an access to 0x00 loads 0
# new: an access to 0x00 loads 1
# or(_029367_, read of 0x00), where _029367_ (nand4 _079977_) is the old next
# state. Spare 134 um from the nand4 at (727.7, 155.0) and 61 um from the
# register at (766.1, 121.0).
connect spare_03_00_or2_0/A _029367_
connect spare_03_00_or2_0/B rev13_read_id
connect spare_03_00_or2_0/X rev13_rdata9
move u_regs.u_port.reg_rdata\[9\]$_DFFE_PP0P_/D rev13_rdata9
