{
  "top": "demod",
  "files": [
    "rtl/demod_sync.sv",
    "rtl/demod_reset_sync.sv",
    "rtl/demod_clock_gate.sv",
    "rtl/demod_sram_bist.sv",
    "rtl/demod_sram_2p.sv",
    "rtl/demod_sram_1p.sv",
    "rtl/demod_input.sv",
    "rtl/demod_norm_control.sv",
    "rtl/demod_norm_slice.sv",
    "rtl/demod_combiner.sv",
    "rtl/demod_cordic.sv",
    "rtl/demod_unwrap.sv",
    "rtl/demod_cic.sv",
    "rtl/demod_out_fifo.sv",
    "rtl/demod_apb_regs.sv",
    "rtl/demod_core_ctrl.sv",
    "rtl/demod_mbist.sv",
    "rtl/demod.sv"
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
      "tb/demod_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 15,
    "plusargs": [
      "+test=six,len7,len8,len9,mbist,mbist_check,owed_twice",
      "+test=len11to6,ramp,raise_len,negfull,mbist_registers,owed_march,owed_tail",
      "+test=workload",
      "+test=drop256,stop_restart,clear_mid,mbist_refusals,owed_requests",
      "+test=malformed,resets,dither,mbist_requests,owed_writes,owed_result",
      "+test=registers,errors,frame_lengths",
      "+test=backpressure,mbist_start_sweep,owed_drain",
      "+test=reset_traffic,mbist_resets,owed_core_reset +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_sweep",
      "+test=reset_init,clear_end,clear_request,clear_init_write",
      "+test=clear_core_reset,clear_apb_reset",
      "+test=clear_wait,mbist_result_sweep"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/demod_model.py",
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
