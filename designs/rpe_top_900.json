{
  "top": "rpe_top",
  "files": [
    "build/eco1/source/rtl/common/rpe_clock_gate.sv",
    "build/eco1/source/rtl/common/rpe_reset_sync.sv",
    "build/eco1/source/rtl/common/rpe_sram_256x128.sv",
    "build/eco1/source/rtl/common/rpe_sram_256x32.sv",
    "build/eco1/source/rtl/common/rpe_sram_256x64.sv",
    "build/eco1/source/rtl/common/rpe_sram_64x256.sv",
    "build/eco1/source/rtl/engine/rpe_fifo.sv",
    "build/eco1/source/rtl/engine/rpe_alert_stage.sv",
    "build/eco1/source/rtl/engine/rpe_combine.sv",
    "build/eco1/source/rtl/engine/rpe_context.sv",
    "build/eco1/source/rtl/engine/rpe_dfa_group.sv",
    "build/eco1/source/rtl/engine/rpe_engine.sv",
    "build/eco1/source/rtl/engine/rpe_engine_config.sv",
    "build/eco1/source/rtl/engine/rpe_feed.sv",
    "build/eco1/source/rtl/engine/rpe_header_queue.sv",
    "build/eco1/source/rtl/engine/rpe_scan.sv",
    "build/eco1/source/rtl/top/rpe_alert_merge.sv",
    "build/eco1/source/rtl/top/rpe_config.sv",
    "build/eco1/source/rtl/top/rpe_header_bank.sv",
    "build/eco1/source/rtl/top/rpe_header_match.sv",
    "build/eco1/source/rtl/top/rpe_ingress.sv",
    "build/eco1/source/rtl/top/rpe_lite_slave.sv",
    "build/eco1/source/rtl/top/rpe_parser.sv",
    "build/eco1/source/rtl/top/rpe_passthrough.sv",
    "build/eco1/source/rtl/top/rpe_rule_check.sv",
    "build/eco1/source/rtl/top/rpe_steer.sv",
    "build/eco1/source/rtl/top/rpe_top.sv"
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
      "build/eco1/source/model/rpe_model_pkg.sv",
      "build/eco1/source/model/rpe_tables_pkg.sv",
      "build/eco1/source/tb/rpe_packet_pkg.sv",
      "build/eco1/source/tb/rpe_tb.sv"
    ],
    "inc": [
      "build/eco1/source/tb"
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
  "model": "build/eco1/source/model/rpe_model_pkg.sv",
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
