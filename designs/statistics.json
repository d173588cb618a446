{
  "top": "statistics",
  "files": [
    "rtl/statistics.sv",
    "rtl/counter_bank.sv",
    "rtl/sram_256x128.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "impairment_engine_tb",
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
    ],
    "instance": "dut.u_statistics"
  },
  "spec": "doc/interface.rst",
  "model": "model/",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/statistics/settings.tcl",
    "sdc": [
      "constraints/statistics.sdc"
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
