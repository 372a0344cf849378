{
  "top": "giewont_cet",
  "files": [
    "build/eco1/src/rtl/giewont_pkg.sv",
    "build/eco1/src/rtl/sync_2ff.sv",
    "build/eco1/src/rtl/clock_gate.sv",
    "build/eco1/src/rtl/chan_bank_ram.sv",
    "build/eco1/src/rtl/tone_buf_ram.sv",
    "build/eco1/src/rtl/grid_ram.sv",
    "build/eco1/src/rtl/hold_ctrl.sv",
    "build/eco1/src/rtl/apb_slave.sv",
    "build/eco1/src/rtl/apb_regs.sv",
    "build/eco1/src/rtl/tone_in.sv",
    "build/eco1/src/rtl/reenc_in.sv",
    "build/eco1/src/rtl/secded_encode.sv",
    "build/eco1/src/rtl/secded_decode.sv",
    "build/eco1/src/rtl/tone_store.sv",
    "build/eco1/src/rtl/chan_store.sv",
    "build/eco1/src/rtl/ltf_despread.sv",
    "build/eco1/src/rtl/doppler.sv",
    "build/eco1/src/rtl/pilot_solve.sv",
    "build/eco1/src/rtl/stream_lane.sv",
    "build/eco1/src/rtl/lane_sum.sv",
    "build/eco1/src/rtl/tone_correct.sv",
    "build/eco1/src/rtl/out_stage.sv",
    "build/eco1/src/rtl/pass_seq.sv",
    "build/eco1/src/rtl/giewont_cet.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "pclk",
      "period_ns": 8.0,
      "target_ns": 8.0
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
    "top": "giewont_cet_tb",
    "files": [
      "build/eco1/src/tb/models/fakeram7_256x256.sv",
      "build/eco1/src/tb/models/fakeram7_2048x39.sv",
      "build/eco1/src/tb/models/fakeram7_64x256.sv",
      "build/eco1/src/model/cet_model_pkg.sv",
      "build/eco1/src/tb/giewont_cet_tb_pkg.sv",
      "build/eco1/src/tb/giewont_cet_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +lanes=2",
      "+test=stalls",
      "+test=stalls +seed=2",
      "+test=resets",
      "+test=config",
      "+test=decoder",
      "+test=errors",
      "+test=pilots",
      "+test=long",
      "+test=holds +lanes=2",
      "+test=gains",
      "+test=gains_cut"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cet_model_pkg.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_2048x39",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.tcl",
    "sdc": [
      "constraints/clock_1060.sdc",
      "constraints/func.sdc"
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
