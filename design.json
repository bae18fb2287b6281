{
  "top": "esm",
  "files": [
    "rtl/esm_pkg.sv",
    "rtl/esm.sv",
    "rtl/esm_reset_sync.sv",
    "rtl/esm_sync.sv",
    "rtl/esm_clock_gate.sv",
    "rtl/esm_sram_256x128.sv",
    "rtl/esm_sram_256x64.sv",
    "rtl/esm_sram_64x28.sv",
    "rtl/esm_stream_pass.sv",
    "rtl/esm_chain_merge.sv",
    "rtl/esm_ingest.sv",
    "rtl/esm_norm.sv",
    "rtl/esm_vector_store.sv",
    "rtl/esm_norm_store.sv",
    "rtl/esm_mcs_store.sv",
    "rtl/esm_sequencer.sv",
    "rtl/esm_gram.sv",
    "rtl/esm_gram_lane.sv",
    "rtl/esm_fp_from_int.sv",
    "rtl/esm_fp_mul.sv",
    "rtl/esm_fp_add.sv",
    "rtl/esm_fp_recip.sv",
    "rtl/esm_inversion.sv",
    "rtl/esm_eesm_exp.sv",
    "rtl/esm_eesm_ln.sv",
    "rtl/esm_eesm_divide.sv",
    "rtl/esm_eesm.sv",
    "rtl/esm_record_queue.sv",
    "rtl/esm_ranker.sv",
    "rtl/esm_ahb_slave.sv",
    "rtl/esm_cfg_regs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "esm_tb",
    "files": [
      "tb/esm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=users2",
      "+test=users6",
      "+test=edges",
      "+test=pass_conflicts",
      "+test=auto_frames",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=handshake_resets",
      "+test=resets_together",
      "+test=ahb_errors",
      "+test=framing"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/esm_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/esm_flow.sdc"
    ]
  },
  "goal": {
    "figure": "pass_cycle_ratio",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
