{
  "top": "che",
  "files": [
    "rtl/che_reset_sync.sv",
    "rtl/che_sync.sv",
    "rtl/che_clock_gate.sv",
    "rtl/che_sram.sv",
    "rtl/che_input.sv",
    "rtl/che_ring.sv",
    "rtl/che_pilot_seq.sv",
    "rtl/che_chan_mem.sv",
    "rtl/che_predict.sv",
    "rtl/che_combine.sv",
    "rtl/che_slicer.sv",
    "rtl/che_ici.sv",
    "rtl/che_output.sv",
    "rtl/che_update.sv",
    "rtl/che_llr_pipe.sv",
    "rtl/che.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.152,
      "target_ns": 12.152
    },
    {
      "port": "clk_ring",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "che_tb",
    "files": [
      "tb/che_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +verilator+quiet",
      "+test=patterns +verilator+quiet",
      "+test=resets +verilator+quiet",
      "+test=lock +verilator+quiet",
      "+test=size_change +verilator+quiet",
      "+test=config_update +verilator+quiet",
      "+test=stream_errors +verilator+quiet",
      "+test=grid_test +verilator+quiet",
      "+test=long_echo +verilator+quiet",
      "+test=echo_paths +verilator+quiet",
      "+test=pilot_map +verilator+quiet",
      "+test=chance_grid +verilator+quiet"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/che_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/che_flow.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
