{
  "top": "qdc_top",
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
    "rtl/qdc_tile.sv",
    "rtl/qdc_sram.sv",
    "rtl/qdc_secded_dec.sv",
    "rtl/qdc_reset.sv",
    "rtl/qdc_relay.sv",
    "rtl/qdc_cmd_fanout.sv",
    "rtl/qdc_term_detect.sv",
    "rtl/qdc_sequencer.sv",
    "rtl/qdc_sram_port.sv",
    "rtl/qdc_bist.sv",
    "rtl/qdc_readout.sv",
    "rtl/qdc_reg_port.sv",
    "rtl/qdc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "qdc_top_tb",
    "files": [
      "tb/qdc_tb_pkg.sv",
      "tb/qdc_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=idle",
      "+test=snapshot",
      "+test=bist",
      "+test=commands",
      "+test=latency",
      "+test=timeout",
      "+test=resets",
      "+test=repeat"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/qdc_ref.py",
  "macros": [
    "fakeram7_2048x39",
    "qdc_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/qdc_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_snapshot_words_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
