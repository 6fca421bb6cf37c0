{
  "top": "dbf_top",
  "files": [
    "rtl/common/dbf_clock_gate.sv",
    "rtl/common/dbf_sync2.sv",
    "rtl/tile/dbf_tile.sv",
    "rtl/tile/dbf_tile_clear.sv",
    "rtl/tile/dbf_tile_coef_ram.sv",
    "rtl/tile/dbf_tile_correlator.sv",
    "rtl/tile/dbf_tile_fft.sv",
    "rtl/tile/dbf_tile_filter.sv",
    "rtl/tile/dbf_tile_history_ram.sv",
    "rtl/tile/dbf_tile_input.sv",
    "rtl/tile/dbf_tile_reorder.sv",
    "rtl/tile/dbf_tile_reorder_ram.sv",
    "rtl/tile/dbf_tile_tx.sv",
    "rtl/tile/dbf_tile_weight_ram.sv",
    "rtl/tile/dbf_tile_weighting.sv",
    "rtl/tile/dbf_tile_write_port.sv",
    "rtl/top/dbf_apb_slave.sv",
    "rtl/top/dbf_array_sum.sv",
    "rtl/top/dbf_bridge_clk.sv",
    "rtl/top/dbf_correction.sv",
    "rtl/top/dbf_lockup_latch.sv",
    "rtl/top/dbf_pipe_mult.sv",
    "rtl/top/dbf_regfile.sv",
    "rtl/top/dbf_row_drive.sv",
    "rtl/top/dbf_secded_correct.sv",
    "rtl/top/dbf_secded_encode.sv",
    "rtl/top/dbf_steer_ram.sv",
    "rtl/top/dbf_tone_ref.sv",
    "rtl/top/dbf_tone_table.sv",
    "rtl/top/dbf_top.sv",
    "rtl/top/dbf_update_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dbf_top_tb",
    "files": [
      "tb/dbf_apb_master.sv",
      "tb/dbf_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=engine",
      "+test=saturation",
      "+test=array",
      "+test=ecc",
      "+test=apb",
      "+test=loop",
      "+test=loop_drift"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dbf_model.py",
  "macros": [
    "fakeram7_2048x39",
    "dbf_tile",
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dbf_top/config.mk",
    "sdc": [
      "constraints/dbf_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beam_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ]
}
