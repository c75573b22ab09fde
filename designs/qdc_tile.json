{
  "top": "qdc_tile",
  "files": [
    "rtl/qdc_pkg.sv",
    "rtl/qdc_clock_gate.sv",
    "rtl/qdc_sync.sv",
    "rtl/qdc_secded_enc.sv",
    "rtl/qdc_misr.sv",
    "rtl/qdc_tile_clocks.sv",
    "rtl/qdc_channel.sv",
    "rtl/qdc_tile_epoch.sv",
    "rtl/qdc_snapshot_writer.sv",
    "rtl/qdc_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "qdc_tile_tb",
    "files": [
      "tb/qdc_tb_pkg.sv",
      "tb/qdc_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=idle",
      "+test=epoch",
      "+test=late",
      "+test=turnaround",
      "+test=reset",
      "+test=random",
      "+test=tokens",
      "+test=repeat"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/qdc_ref.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile.mk",
    "sdc": [
      "constraints/qdc_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "channel_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
