{
  "top": "giewont_cet",
  "files": [
    "rtl/giewont_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/chan_bank_ram.sv",
    "rtl/tone_buf_ram.sv",
    "rtl/grid_ram.sv",
    "rtl/hold_ctrl.sv",
    "rtl/apb_slave.sv",
    "rtl/apb_regs.sv",
    "rtl/tone_in.sv",
    "rtl/reenc_in.sv",
    "rtl/secded_encode.sv",
    "rtl/secded_decode.sv",
    "rtl/tone_store.sv",
    "rtl/chan_store.sv",
    "rtl/ltf_despread.sv",
    "rtl/doppler.sv",
    "rtl/pilot_solve.sv",
    "rtl/stream_lane.sv",
    "rtl/lane_sum.sv",
    "rtl/tone_correct.sv",
    "rtl/out_stage.sv",
    "rtl/pass_seq.sv",
    "rtl/giewont_cet.sv"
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
      "tb/models/fakeram7_256x256.sv",
      "tb/models/fakeram7_2048x39.sv",
      "tb/models/fakeram7_64x256.sv",
      "model/cet_model_pkg.sv",
      "tb/giewont_cet_tb_pkg.sv",
      "tb/giewont_cet_tb.sv"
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
      "+test=holds +lanes=2"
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
