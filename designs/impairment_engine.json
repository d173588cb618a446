{
  "top": "impairment_engine",
  "files": [
    "rtl/impairment_engine.sv",
    "rtl/sync_2ff.sv",
    "rtl/slot_counter.sv",
    "rtl/axi_lite_slave.sv",
    "rtl/core_request_unit.sv",
    "rtl/descriptor_port.sv",
    "rtl/verdict_fifo.sv",
    "rtl/lane_pair.sv",
    "rtl/port_pipeline.sv",
    "rtl/prng_xorshift128p.sv",
    "rtl/loss_decision.sv",
    "rtl/delay_interpolator.sv",
    "rtl/flow_state_unit.sv",
    "rtl/bus_station.sv",
    "rtl/sram_256x34.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/statistics.sv",
    "rtl/counter_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "axi_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "impairment_engine_tb",
    "files": [
      "tb/impairment_engine_tb_pkg.sv",
      "tb/impairment_engine_tb_checks.sv",
      "tb/impairment_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=flow_burst",
      "+test=delay_sweep",
      "+test=loss_extremes",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=arrival",
      "+test=aging",
      "+test=axi_map",
      "+test=idle_wrap"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/",
  "macros": [
    "lane_pair",
    "statistics",
    "fakeram7_256x34",
    "fakeram7_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/impairment_engine/settings.tcl",
    "sdc": [
      "constraints/impairment_engine.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
