{
  "top": "tps_top",
  "files": [
    "rtl/tps_pkg.sv",
    "rtl/tps_clock_gate.sv",
    "rtl/tps_seq_ratio.sv",
    "rtl/tps_seq_front.sv",
    "rtl/tps_seq_step.sv",
    "rtl/tps_seq_quad_queue.sv",
    "rtl/tps_seq_tile.sv",
    "rtl/tps_seq_group.sv",
    "rtl/tps_seq_lanes.sv",
    "rtl/tps_seq.sv",
    "rtl/tps_tag_ram.sv",
    "rtl/tps_fifo_ram.sv",
    "rtl/tps_data_ram.sv",
    "rtl/tps_bank_input.sv",
    "rtl/tps_bank_tag.sv",
    "rtl/tps_bank_fifo.sv",
    "rtl/tps_bank_miss.sv",
    "rtl/tps_bank_blend.sv",
    "rtl/tps_bank_return.sv",
    "rtl/tps_bank.sv",
    "rtl/tps_sync2.sv",
    "rtl/tps_reset_sync.sv",
    "rtl/tps_top_queue.sv",
    "rtl/tps_top_skid.sv",
    "rtl/tps_top_request.sv",
    "rtl/tps_top_miss.sv",
    "rtl/tps_top_accumulator.sv",
    "rtl/tps_top_command.sv",
    "rtl/tps_ahb_slave.sv",
    "rtl/tps_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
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
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tps_tb",
    "files": [
      "tb/tps_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=directed",
      "+test=stall",
      "+test=reset_main",
      "+test=reset_ahb",
      "+test=reset_both",
      "+test=ahb,reset_hold",
      "+test=invalidate",
      "+test=ready_toggle",
      "+test=quad_rate,reset_window,lock_conflict"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tps_model.py",
  "macros": [
    "fakeram7_64x28",
    "fakeregfile_32x46",
    "fakeram_256x128",
    "tps_seq",
    "tps_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/tps_top.sdc"
    ]
  },
  "goal": {
    "figure": "aniso16_probe_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
