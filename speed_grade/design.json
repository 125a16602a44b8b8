{
  "top": "nts",
  "files": [
    "build/speed_grade/src/rtl/nts.sv",
    "build/speed_grade/src/rtl/nts_apb.sv",
    "build/speed_grade/src/rtl/nts_arbiter.sv",
    "build/speed_grade/src/rtl/nts_clock_gate.sv",
    "build/speed_grade/src/rtl/nts_core.sv",
    "build/speed_grade/src/rtl/nts_credit_counter.sv",
    "build/speed_grade/src/rtl/nts_held_stage.sv",
    "build/speed_grade/src/rtl/nts_input.sv",
    "build/speed_grade/src/rtl/nts_interchange.sv",
    "build/speed_grade/src/rtl/nts_output.sv",
    "build/speed_grade/src/rtl/nts_register_file.sv",
    "build/speed_grade/src/rtl/nts_reset_sync.sv",
    "build/speed_grade/src/rtl/nts_revision.sv",
    "build/speed_grade/src/rtl/nts_slot_ram.sv",
    "build/speed_grade/src/rtl/nts_slot_timer.sv",
    "build/speed_grade/src/rtl/nts_sync.sv",
    "build/speed_grade/src/rtl/nts_voq_ram.sv",
    "build/speed_grade/src/rtl/nts_wire_stage.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.64,
      "target_ns": 0.64
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "nts_tb",
    "files": [
      "build/speed_grade/src/tb/nts_model.sv",
      "build/speed_grade/src/tb/nts_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=1",
      "+test=full_static +seed=1",
      "+test=packet_flows +seed=1",
      "+test=packet_cases +seed=1",
      "+test=static_cases +seed=1",
      "+test=step_sync +seed=1",
      "+test=regs +seed=1",
      "+test=reset_switch +seed=1",
      "+test=reset_apb +seed=1",
      "+test=reset_read +seed=1",
      "+test=cancel_backlog +seed=1"
    ],
    "defines": [
      "NTS_ID_REGISTER"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/speed_grade/src/tb/nts_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/nts_speed_grade_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_packet_fill_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
