{
  "top": "idu",
  "files": [
    "build/revision-compact/rtl/idu_pkg.sv",
    "build/revision-compact/rtl/idu_clock_gate.sv",
    "build/revision-compact/rtl/idu_bank_ram.sv",
    "build/revision-compact/rtl/idu_bundle_buffer.sv",
    "build/revision-compact/rtl/idu_fill.sv",
    "build/revision-compact/rtl/idu_read_select.sv",
    "build/revision-compact/rtl/idu_config.sv",
    "build/revision-compact/rtl/idu_load_return.sv",
    "build/revision-compact/rtl/idu_frame_state.sv",
    "build/revision-compact/rtl/idu_window.sv",
    "build/revision-compact/rtl/idu_dispersal.sv",
    "build/revision-compact/rtl/idu_syllable_decoder.sv",
    "build/revision-compact/rtl/idu_crossbar.sv",
    "build/revision-compact/rtl/idu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "idu_tb",
    "files": [
      "tb/idu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/eco1",
      "tests/cases/eco1-window"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+cases=tests/cases/eco1 +test=workload4",
      "+cases=tests/cases/eco1 +test=workload1",
      "+cases=tests/cases/eco1 +test=ready_random",
      "+cases=tests/cases/eco1 +test=flush",
      "+cases=tests/cases/eco1 +test=config",
      "+cases=tests/cases/eco1 +test=wrap",
      "+cases=tests/cases/eco1 +test=atype",
      "+cases=tests/cases/eco1 +test=latency",
      "+cases=tests/cases/eco1 +test=reset +verilator+rand+reset+2 +verilator+seed+7",
      "+cases=tests/cases/eco1 +test=frame",
      "+cases=tests/cases/eco1 +test=exceptions",
      "+cases=tests/cases/eco1 +test=random"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/idu_model.py",
  "macros": [
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/idu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bundles_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Intel Itanium Architecture Software Developer's Manual, Volume 1, Instruction Encoding Overview"
    ]
  }
}
