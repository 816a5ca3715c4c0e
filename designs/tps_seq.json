{
  "top": "tps_seq",
  "files": [
    "rtl/tps_pkg.sv",
    "rtl/tps_seq_ratio.sv",
    "rtl/tps_seq_front.sv",
    "rtl/tps_seq_step.sv",
    "rtl/tps_seq_quad_queue.sv",
    "rtl/tps_seq_tile.sv",
    "rtl/tps_seq_group.sv",
    "rtl/tps_seq_lanes.sv",
    "rtl/tps_seq.sv"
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
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tps_tb",
    "files": [
      "rtl/tps_clock_gate.sv",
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
      "rtl/tps_top.sv",
      "tb/tps_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_seq",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=directed",
      "+test=stall",
      "+test=reset_main",
      "+test=reset_ahb",
      "+test=reset_both",
      "+test=ahb",
      "+test=invalidate",
      "+test=ready_toggle"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tps_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/tps_seq.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
