{
  "top": "xc",
  "files": [
    "rtl/ihp/xc_ram_64x64.sv",
    "rtl/ihp/xc_ram_256x32.sv",
    "rtl/ihp/xc_clock_gate.sv",
    "rtl/xc_sync.sv",
    "rtl/xc_reset_sync.sv",
    "rtl/xc_timing.sv",
    "rtl/xc_port_rx.sv",
    "rtl/xc_port_tx.sv",
    "rtl/xc_slot_store.sv",
    "rtl/xc_crossbar.sv",
    "tests/cases/equiv_bad/xc_map_ctrl.sv",
    "rtl/xc_j1_position.sv",
    "rtl/xc_ptr_interp.sv",
    "rtl/xc_ptr_gen.sv",
    "rtl/xc_ptr_engine.sv",
    "rtl/xc_session_copy.sv",
    "rtl/xc_session.sv",
    "rtl/xc_revision_bit.sv",
    "rtl/xc_regs.sv",
    "rtl/xc_cdc_core.sv",
    "rtl/xc_apb.sv",
    "rtl/xc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.3486,
      "target_ns": 7.3486
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xc_tb",
    "files": [
      "tb/xc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/xc_signature.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=regroom",
      "+test=commit_rules",
      "+test=sessions",
      "+test=model"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/xc_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bytes_per_valid_cycle",
    "claimed": 12
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}