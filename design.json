{
  "top": "spu_top",
  "files": [
    "rtl/spu_pkg.sv",
    "rtl/spu_slice_pkg.sv",
    "rtl/fp32_add.sv",
    "rtl/fp32_mul.sv",
    "rtl/spu_clock_gate.sv",
    "rtl/spu_fill_station.sv",
    "rtl/spu_handshake.sv",
    "rtl/spu_jac_ingress.sv",
    "rtl/spu_p_ingress.sv",
    "rtl/spu_red_station.sv",
    "rtl/spu_reduce_tree.sv",
    "rtl/spu_reset_stage.sv",
    "rtl/spu_regfile_64x64.sv",
    "rtl/spu_ring_node.sv",
    "rtl/spu_slice.sv",
    "rtl/spu_slice_acc.sv",
    "rtl/spu_slice_dp.sv",
    "rtl/spu_slice_fill.sv",
    "rtl/spu_slice_regs.sv",
    "rtl/spu_slice_seq.sv",
    "rtl/spu_sp_egress.sv",
    "rtl/spu_sram_256x128.sv",
    "rtl/spu_sram_256x32.sv",
    "rtl/spu_sram_256x64.sv",
    "rtl/spu_sram_64x256.sv",
    "rtl/spu_sync.sv",
    "rtl/spu_top.sv",
    "rtl/spu_top_ctrl.sv",
    "rtl/spu_top_regs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.06667,
      "target_ns": 1.06667
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "spu_tb",
    "files": [
      "tb/spu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=windows",
      "+test=rejects",
      "+test=cameras",
      "+test=p_length",
      "+test=repeats",
      "+test=both_valid",
      "+test=random_ready",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=reset_lengths",
      "+test=ring"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/spu_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "spu_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/spu_top/config.mk",
    "sdc": [
      "constraints/spu_top.sdc"
    ]
  },
  "goal": {
    "figure": "observation_multiplier_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
