{
  "top": "channelbill",
  "files": ["rtl/*.v"],
  "inc": [],
  "macros": ["fakeram7_256x256", "fakeram_256x128"],
  "clocks": [
    {"port": "clk_dsp", "period_ns": 0.9765625, "target_ns": 0.9765625},
    {"port": "fe_clk", "period_ns": 9.765625, "target_ns": 9.765625}
  ],
  "reset": {"port": "rst_dsp_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_est_n", "active": "low", "sync": false},
    {"port": "rst_ctl_n", "active": "low", "sync": false},
    {"port": "rst_fe_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "channelbill_tb",
    "files": ["tb/channelbill_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=window",
      "+test=mixed",
      "+test=peaks",
      "+test=probe",
      "+test=backpressure",
      "+test=packets",
      "+test=reset_ctl",
      "+test=reset_dsp",
      "+test=reset_est",
      "+test=reset_fe",
      "+test=divsync"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/channelbill_model.py",
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_four_channel_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
