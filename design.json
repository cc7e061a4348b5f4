{
  "top": "rfe",
  "files": [
    "rtl/rfe.v",
    "rtl/rfe_align.v",
    "rtl/rfe_c1.v",
    "rtl/rfe_c1_chien.v",
    "rtl/rfe_c1_kes.v",
    "rtl/rfe_c1_syndrome.v",
    "rtl/rfe_c1_writeback.v",
    "rtl/rfe_c2.v",
    "rtl/rfe_c2_control.v",
    "rtl/rfe_c2_erasure.v",
    "rtl/rfe_c2_lane.v",
    "rtl/rfe_c2_merge.v",
    "rtl/rfe_c2_solver.v",
    "rtl/rfe_c2_syndrome.v",
    "rtl/rfe_clock_gate.v",
    "rtl/rfe_decode_bank.v",
    "rtl/rfe_fuse.v",
    "rtl/rfe_fuse_lane.v",
    "rtl/rfe_gf_mul.v",
    "rtl/rfe_handshake_receive.v",
    "rtl/rfe_handshake_send.v",
    "rtl/rfe_iter.v",
    "rtl/rfe_out.v",
    "rtl/rfe_pass_store.v",
    "rtl/rfe_regs.v",
    "rtl/rfe_regs_core.v",
    "rtl/rfe_regs_port.v",
    "rtl/rfe_reset_sync.v",
    "rtl/rfe_sram_512x32.v",
    "rtl/rfe_sram_512x64.v",
    "rtl/rfe_sync.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_reg",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rfe_tb",
    "files": [
      "tb/rfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=align",
      "+test=fusion",
      "+test=decode",
      "+test=limits",
      "+test=regs",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=config",
      "+test=xcheck",
      "+test=revision",
      "+test=pause"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rfe_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "iteration_cycles_at_8_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}