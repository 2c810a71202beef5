{
  "top": "arbon_ekd",
  "files": [
    "rtl/ekd_pkg.sv",
    "rtl/ekd_clock_gate.sv",
    "rtl/ekd_sram.sv",
    "rtl/ekd_queue.sv",
    "rtl/ekd_cmd.sv",
    "rtl/ekd_modulus_table.sv",
    "rtl/ekd_fetch.sv",
    "rtl/ekd_keccak_round.sv",
    "rtl/ekd_expander.sv",
    "rtl/ekd_sampler.sv",
    "rtl/ekd_writer.sv",
    "rtl/ekd_reader.sv",
    "rtl/ekd_out.sv",
    "rtl/arbon_ekd.sv"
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
    "top": "arbon_ekd_tb",
    "files": [
      "tb/arbon_ekd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=stalls",
      "+test=axi_slow",
      "+test=axi_error",
      "+test=illegal",
      "+test=config_active",
      "+test=reset",
      "+test=vectors",
      "+test=stalls +seed=2",
      "+test=reset +seed=3",
      "+test=table"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/ekd_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/arbon_ekd_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_limb_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}