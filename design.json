{
  "top": "svb",
  "files": [
    "rtl/svb_clock_gate.sv",
    "rtl/svb_sync.sv",
    "rtl/svb_tile_drain.sv",
    "rtl/svb_tile_row.sv",
    "rtl/svb_tile_slices.sv",
    "rtl/svb_tile_tree.sv",
    "rtl/svb_tile.sv",
    "rtl/svb_accept.sv",
    "rtl/svb_apb.sv",
    "rtl/svb_apb_event.sv",
    "rtl/svb_bank.sv",
    "rtl/svb_collector.sv",
    "rtl/svb_collector_fifo.sv",
    "rtl/svb_commit_sync.sv",
    "rtl/svb_feeder.sv",
    "rtl/svb_link.sv",
    "rtl/svb_loader.sv",
    "rtl/svb_reset.sv",
    "rtl/svb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "svb_tb",
    "files": [
      "tb/svb_tb_stall.sv",
      "tb/svb_tb_source.sv",
      "tb/svb_tb_sink.sv",
      "tb/svb_tb_apb.sv",
      "tb/svb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 2,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=edges",
      "+test=rate",
      "+test=backpressure +seed=3",
      "+test=arbitration +seed=5",
      "+test=commit",
      "+test=small_k +seed=7",
      "+test=lm_queue",
      "+test=core_reset,load_reset,reset_outputs,reset_order +seed=11",
      "+test=apb_reset",
      "+test=tree",
      "+test=random +seed=13"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/svb_model.py",
  "macros": [
    "fakeram7_256x256",
    "svb_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/svb/config.mk",
    "sdc": [
      "constraints/svb.sdc"
    ]
  },
  "goal": {
    "figure": "bench_weight_beat_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}