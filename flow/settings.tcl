# DESIGN
set design_top rfe
set thread_count 8

# KIT
# The flow reads the router platform's copies of the kit's cell views and LEFs.
# The SRAMs' Liberty comes from the kit itself: the platform's copy of the
# 512x64 views writes the read data's capacitance limit as "6.4e-14" pF where
# the kit gives 0.064 pF, which had repair put a buffer on each of its 64
# outputs, in the read path.
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set slow_cell_lib $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set macro_lefs {}
set slow_macro_libs {}
foreach master $sram_masters {
  set lef $platform_dir/lef/$master.lef
  if {![file exists $lef]} { set lef $kit_dir/sg13g2_sram/lef/$master.lef }
  lappend macro_lefs $lef
  lappend slow_macro_libs $kit_dir/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
set wire_rc_script $platform_dir/setRC.tcl

# Fast corner views for hold, from the clock tree on.
set fast_cell_lib $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set fast_macro_libs {}
foreach master $sram_masters {
  lappend fast_macro_libs $kit_dir/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}

# SYNTHESIS
# Registers map to the Q-only dfrbpq flops alone, because their scan twins (sdfrbpq) are the chain cells.
set synth_dont_use {
  sg13g2_dfrbp_* sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dlh* sg13g2_dll*
  sg13g2_dlygate* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*
}
set place_dont_use {
  sg13g2_dfrbp_* sg13g2_sdfbbp_* sg13g2_sdfrbp_* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dlh* sg13g2_dll*
  sg13g2_ebufn_* sg13g2_einvn_*
}
set clock_gate_cell sg13g2_slgcp_1
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set tie_fanout 8                      ;# Liberty fanout limit: SRAM pins that share a tie cell
set tie_span 30.0                     ;# um along the SRAM's pin edge that one shared tie cell spans

# FLOORPLAN
set site CoreSite
set target_utilization 0.54
# The outline was fixed at RTL freeze from the area measured then (the
# 4-lane floorplan, see the specification), so that later runs and the ECO keep it.
set core_outline {2700.96 1803.06}    ;# width and height, um
set placement_growth 1.04             ;# repair buffers added in placement, over the scanned netlist
set halo 10.0
set pin_edge_clearance 2.6           ;# past the rail's via stacks, and 1.8 um of p-well to the SRAM's n-well
set channel_height 140.0
set pair_gap 20.0                     ;# back to back, two halos
set west_strip 80.0
set spine_width 190.0
set pin_width 0.20
set pin_depth 0.60
set north_pin_span 650.0              ;# cd_* at the east end of the north edge
set north_pin_margin 10.0
set east_pin_span 640.0               ;# cd_* after the ECO, at the top of the east edge

# POWER GRID
set power_net VDD
set ground_net VSS
set rail_layer Metal1
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 4.0
set strap_pitch 75.6
set strap_offset 13.6
set macro_strap_layer Metal5
set macro_strap_width 2.0
set macro_strap_pitch 20.0
set macro_strap_offset 5.0
set top_reserved_layer TopMetal2

# PLACEMENT
set place_density 0.72                ;# closer cells, shorter nets: fewer slew buffers
set detail_max_displacement {500 100}
set fusion_spine_clearance 20.0      ;# um between the fusion lanes' boxes and the macro halos
set fusion_lane_width 240.0          ;# um, each lane's box in the spine
set capture_strip 20.0                ;# um along an SRAM's pin edge, outside its halo, for its capture registers

# SCAN
set scan_chain_count 8
set scan_flop_map {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_reg_clock clk_reg
set scan_core_clock clk_core

# SPARES
# The grid pitch follows from the group count, so that the groups take about
# 2% of the cells; see the specification's floorplan section.
set spare_pitch_x 260.0
set spare_pitch_y 180.0
set spare_offset_x 30.0
set spare_offset_y 90.0
set spare_shift 30.0                  ;# sideways off a keep-out
set spare_mix {
  nand2 sg13g2_nand2_1 1
  nor2 sg13g2_nor2_1 1
  inv sg13g2_inv_2 2
  buf sg13g2_buf_2 1
  and2 sg13g2_and2_1 1
  or2 sg13g2_or2_1 1
  xor2 sg13g2_xor2_1 1
  xnor2 sg13g2_xnor2_1 1
  mux2 sg13g2_mux2_1 1
  aoi21 sg13g2_a21oi_1 1
  oai21 sg13g2_o21ai_1 1
}
set spare_flop sg13g2_sdfrbpq_1
set spare_tie_fanout 8                ;# Liberty fanout limit

# CLOCK TREE
set clock_root_cell sg13g2_buf_16
set clock_tap_cell sg13g2_buf_16
set cts_cluster_size 8                ;# Liberty fanout limit
set cts_sink_buffer sg13g2_buf_2      ;# drives a cluster of 8 clock pins at under 0.2 ns of slew
set cts_max_skew 0.2
# Each SRAM's clock pin leads its capture registers by 0.20 to 0.30 ns on the
# placement's wires: the read path gains it, and so does the hold of the SRAM's
# inputs, which took 835 of the 1,736 hold cells with a lead of 0.15 to 0.25
# ns. A lead plus the registers' spread stays within the 0.7 ns skew limit. A
# lead that the tree leaves too large takes one of these.
set lead_low 0.20
set lead_high 0.30
set lead_delay_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}
set setup_margin 0.3                  ;# final target 0.15 ns, global routes read 0.07 ns worse than the tree's estimate
set route_setup_margin 0.2            ;# on extracted wires: the final target and 0.05 ns for sign-off's parasitics
set hold_margin 0.04                  ;# hold slack that repairs aim at, fast corner: the stated margin (see flow/sram_hold.tcl)
set sram_hold_extra 0.06              ;# more at the SRAM inputs: they aim at and keep 0.10 ns
set sdc_hold_uncertainty 0.05         ;# hold uncertainty of the mode SDCs
set capture_reach 100.0               ;# SRAM output pin to its capture register
set port_buffer_cell sg13g2_buf_4
# Buffer removal after the tree's repair (flow/recover.tcl): a buffer goes where
# every path through it keeps the tree repair's margin and 0.4 ns more
# for the slower edge until repair mends it, in both modes.
set recover_slack [expr {$setup_margin + 0.4}]
set recover_rounds 2
set recover_fanout 8                  ;# Liberty fanout limit
set repair_margin 20                  ;# percent of slew limits, over the flow's nominal wires
set extracted_margin 15               ;# percent of slew and capacitance limits on extracted wires, below sign-off's maximum RC
set repair_rounds 3                   ;# repairs on extracted wires
set hold_floor 0.04                   ;# least hold slack on extracted wires that ends the repairs: the stated margin
set capacitance_margin 30             ;# percent of capacitance limits; sign-off's extraction read 8% over the flow's own
set cut_resistances {Cont 22 Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2}   ;# ohm a cut, technology LEF
set corner_capacitance {slow 1.12 fast 0.88}   ;# maximum and minimum RC of sign-off's corners

# ROUTING
set min_signal_layer Metal2
set max_signal_layer Metal5
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch {0.48 0.42}                ;# x and y
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set route_start_slack 0.1             ;# worst slack on global routes that detailed routing accepts
set antenna_diode sg13g2_antennanp
set antenna_margin 30                 ;# percent below the allowed ratio
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
