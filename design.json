{
  "top": "cdec",
  "files": [
    "rtl/cdec_sync.sv",
    "rtl/cdec_reset_sync.sv",
    "rtl/cdec_clock_gate.sv",
    "rtl/cdec_sram_channel.sv",
    "rtl/cdec_sram_llr.sv",
    "rtl/cdec_sram_extrinsic.sv",
    "rtl/cdec_sram_regfile64.sv",
    "rtl/cdec_sram_schedule.sv",
    "rtl/cdec_input.sv",
    "rtl/cdec_element.sv",
    "rtl/cdec_array.sv",
    "rtl/cdec_crossbar.sv",
    "rtl/cdec_sorter.sv",
    "rtl/cdec_node.sv",
    "rtl/cdec_paths.sv",
    "rtl/cdec_control.sv",
    "rtl/cdec_interleaver.sv",
    "rtl/cdec_turbo_window.sv",
    "rtl/cdec_turbo.sv",
    "rtl/cdec_output.sv",
    "rtl/cdec_ring.sv",
    "rtl/cdec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cdec_tb",
    "files": [
      "tb/cdec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset",
      "+test=backpressure",
      "+test=ring",
      "+test=errors",
      "+test=maxsize",
      "+test=sizes",
      "+test=ties",
      "+test=interleaver",
      "+test=slots",
      "+test=corners"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/polar.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/cdec_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_polar_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "CS-FSCL decoding algorithm of polar codes based on critical sets"
    ]
  }
}
