{
  "top": "nts",
  "files": [
    "build/low_power/src/rtl/nts.sv",
    "build/low_power/src/rtl/nts_apb.sv",
    "build/low_power/src/rtl/nts_arbiter.sv",
    "build/low_power/src/rtl/nts_clock_gate.sv",
    "build/low_power/src/rtl/nts_core.sv",
    "build/low_power/src/rtl/nts_credit_counter.sv",
    "build/low_power/src/rtl/nts_held_stage.sv",
    "build/low_power/src/rtl/nts_input.sv",
    "build/low_power/src/rtl/nts_interchange.sv",
    "build/low_power/src/rtl/nts_output.sv",
    "build/low_power/src/rtl/nts_register_file.sv",
    "build/low_power/src/rtl/nts_reset_sync.sv",
    "build/low_power/src/rtl/nts_revision.sv",
    "build/low_power/src/rtl/nts_slot_ram.sv",
    "build/low_power/src/rtl/nts_slot_timer.sv",
    "build/low_power/src/rtl/nts_sync.sv",
    "build/low_power/src/rtl/nts_voq_ram.sv",
    "build/low_power/src/rtl/nts_wire_stage.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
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
      "build/low_power/src/tb/nts_model.sv",
      "build/low_power/src/tb/nts_tb.sv"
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
      "+test=reset_read +seed=1"
    ],
    "defines": [
      "NTS_ID_REGISTER"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/low_power/src/tb/nts_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/nts_func.sdc"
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
