{
  "top": "rpe_top",
  "files": [
    "rtl/common/rpe_clock_gate.sv",
    "rtl/common/rpe_reset_sync.sv",
    "rtl/common/rpe_sram_256x128.sv",
    "rtl/common/rpe_sram_256x32.sv",
    "rtl/common/rpe_sram_256x64.sv",
    "rtl/common/rpe_sram_64x256.sv",
    "rtl/engine/rpe_fifo.sv",
    "rtl/engine/rpe_alert_stage.sv",
    "rtl/engine/rpe_combine.sv",
    "rtl/engine/rpe_context.sv",
    "rtl/engine/rpe_dfa_group.sv",
    "rtl/engine/rpe_engine.sv",
    "rtl/engine/rpe_engine_config.sv",
    "rtl/engine/rpe_feed.sv",
    "rtl/engine/rpe_header_queue.sv",
    "rtl/engine/rpe_scan.sv",
    "rtl/top/rpe_alert_merge.sv",
    "rtl/top/rpe_config.sv",
    "rtl/top/rpe_header_bank.sv",
    "rtl/top/rpe_header_match.sv",
    "rtl/top/rpe_ingress.sv",
    "rtl/top/rpe_lite_slave.sv",
    "rtl/top/rpe_parser.sv",
    "rtl/top/rpe_passthrough.sv",
    "rtl/top/rpe_rule_check.sv",
    "rtl/top/rpe_steer.sv",
    "rtl/top/rpe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "lite_clk",
      "period_ns": 2.222,
      "target_ns": 2.222
    },
    {
      "port": "pt_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lite_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rpe_tb",
    "files": [
      "sim/AO22x1_ASAP7_75t_R.v",
      "sim/ICGx1_ASAP7_75t_R.v",
      "sim/INVx1_ASAP7_75t_R.v",
      "sim/fakeram7_256x32.v",
      "sim/fakeram7_64x256.v",
      "sim/fakeram_256x128.v",
      "sim/fakeram_256x64.v",
      "model/rpe_model_pkg.sv",
      "model/rpe_tables_pkg.sv",
      "tb/rpe_packet_pkg.sv",
      "tb/rpe_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=lite_reset",
      "+test=table_load",
      "+test=flow_context",
      "+test=backpressure",
      "+test=protocols",
      "+test=accept_burst",
      "+test=passthrough",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=count_skip"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rpe_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram_256x128",
    "fakeram7_64x256",
    "rpe_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout_900.mk",
    "sdc": [
      "constraints/rpe_top_900.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_scan_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
