{
  "top": "demod",
  "files": [
    "build/eco1/src/rtl/demod_sync.sv",
    "build/eco1/src/rtl/demod_reset_sync.sv",
    "build/eco1/src/rtl/demod_clock_gate.sv",
    "build/eco1/src/rtl/demod_sram_2p.sv",
    "build/eco1/src/rtl/demod_sram_1p.sv",
    "build/eco1/src/rtl/demod_input.sv",
    "build/eco1/src/rtl/demod_norm_slice.sv",
    "build/eco1/src/rtl/demod_combiner.sv",
    "build/eco1/src/rtl/demod_cordic.sv",
    "build/eco1/src/rtl/demod_unwrap.sv",
    "build/eco1/src/rtl/demod_cic.sv",
    "build/eco1/src/rtl/demod_out_fifo.sv",
    "build/eco1/src/rtl/demod_apb_regs.sv",
    "build/eco1/src/rtl/demod_core_ctrl.sv",
    "build/eco1/src/rtl/demod.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "demod_tb",
    "files": [
      "build/eco1/src/tb/demod_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 15,
    "plusargs": [
      "+test=six,len7,len8,len9 +cases=build/eco1/src/tests/cases",
      "+test=len11to6,ramp,raise_len,negfull +cases=build/eco1/src/tests/cases",
      "+test=workload +cases=build/eco1/src/tests/cases",
      "+test=drop256,stop_restart,clear_mid +cases=build/eco1/src/tests/cases",
      "+test=malformed,resets,dither +cases=build/eco1/src/tests/cases",
      "+test=registers,errors,frame_lengths +cases=build/eco1/src/tests/cases",
      "+test=backpressure +cases=build/eco1/src/tests/cases",
      "+test=reset_traffic +verilator+rand+reset+2 +verilator+seed+7 +cases=build/eco1/src/tests/cases",
      "+test=reset_sweep +cases=build/eco1/src/tests/cases",
      "+test=reset_init,clear_end,clear_request,clear_init_write +cases=build/eco1/src/tests/cases",
      "+test=clear_core_reset,clear_apb_reset +cases=build/eco1/src/tests/cases",
      "+test=clear_wait +cases=build/eco1/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/model/demod_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/demod/setup.tcl",
    "sdc": [
      "constraints/demod.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
