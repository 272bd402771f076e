{
  "top": "lalibela_cce",
  "files": [
    "build/v2/src/rtl/cce_pkg.sv",
    "build/v2/src/rtl/cce_clock_gate.sv",
    "build/v2/src/rtl/cce_reset_sync.sv",
    "build/v2/src/rtl/cce_clock_div.sv",
    "build/v2/src/rtl/cce_sram_state.sv",
    "build/v2/src/rtl/cce_sram_timer.sv",
    "build/v2/src/rtl/cce_timer_scan.sv",
    "build/v2/src/rtl/cce_lane.sv",
    "build/v2/src/rtl/cce_dispatch.sv",
    "build/v2/src/rtl/cce_merge.sv",
    "build/v2/src/rtl/cce_profiles.sv",
    "build/v2/src/rtl/cce_axil_port.sv",
    "build/v2/src/rtl/lalibela_cce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lalibela_cce_tb",
    "files": [
      "build/v2/src/tb/cce_model_pkg.sv",
      "build/v2/src/tb/lalibela_cce_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=laws,bounds",
      "+test=timers_spread",
      "+test=timers_lane,backpressure",
      "+test=wrap",
      "+test=commit",
      "+test=stalls",
      "+test=registers",
      "+test=races,forced_timer",
      "+test=reset_core +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_port",
      "+test=tick_zero,tick_stopped"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/v2/src/tb/cce_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_spread_events_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
