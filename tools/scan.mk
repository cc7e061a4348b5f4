# SCAN SHIFT SIMULATION
# poppy shifts the chains of a netlist in four states, with the kit's cell and
# SRAM models and no timing. $(call scan_sim,NETLIST,CHAINS,LOG) runs it,
# where CHAINS is the file of chain plusargs that the trace writes. It exits 1
# on $error.

SCAN_SIM_THREADS ?= 2

SCAN_KIT_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_MODELS  = $(SCAN_KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(SCAN_KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(SCAN_KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
               $(SCAN_KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
               $(SCAN_KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SCAN_BENCH   = tb/scan/scan_shift_tb.sv

scan_sim = $(SIMULATOR) -DFUNCTIONAL -nospecify --threads $(SCAN_SIM_THREADS) \
  --build-threads $(SCAN_SIM_THREADS) --top scan_shift_tb --seed 1 \
  $(SCAN_MODELS) $(1) $(SCAN_BENCH) -f $(2) > $(3) 2>&1
