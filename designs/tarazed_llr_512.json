{
  "top": "tarazed_llr_512",
  "files": [
    "rtl/tarazed_llr_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/gated_register.sv",
    "rtl/relay_station.sv",
    "rtl/rx_beat_register.sv",
    "rtl/replay_buffer.sv",
    "rtl/frame_table.sv",
    "rtl/tx_in.sv",
    "rtl/tx_sequencer.sv",
    "rtl/tx_forward.sv",
    "rtl/tx_merge.sv",
    "rtl/replay_scheduler.sv",
    "rtl/rx_in.sv",
    "rtl/rx_lane_decode.sv",
    "rtl/rx_boundary.sv",
    "rtl/rx_check.sv",
    "rtl/rx_out.sv",
    "rtl/csr_axil.sv",
    "rtl/event_counters.sv",
    "rtl/tarazed_llr.sv"
  ],
  "inc": [],
  "defines": [
    "TARAZED_LLR_512"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.882353,
      "target_ns": 1.882353
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tarazed_llr_tb",
    "files": [
      "tb/tarazed_llr_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "defines": [
      "TARAZED_LLR_512"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=lanes",
      "+test=ring",
      "+test=wrap",
      "+test=rows",
      "+test=resets",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+7",
      "+test=loss +seed=1",
      "+test=loss +seed=2",
      "+test=timeouts",
      "+test=backpressure",
      "+test=csr"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Low-latency interfaces for mixed-timing domains"
    ]
  }
}
