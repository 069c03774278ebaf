{
  "top": "hvx",
  "files": [
    "rtl/hvx_sync.v",
    "rtl/hvx_reset_sync.v",
    "rtl/hvx_clock_gate.v",
    "rtl/hvx_clock_mux.v",
    "rtl/hvx_bank_ram.v",
    "rtl/hvx_stager.v",
    "rtl/hvx_allocator.v",
    "rtl/hvx_dest_queue.v",
    "rtl/hvx_merge.v",
    "rtl/hvx_regs.v",
    "rtl/hvx_reg_bridge.v",
    "rtl/hvx.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "iclk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "eclk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "rclk", "period_ns": 4.0, "target_ns": 4.0},
    {"port": "tclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "irst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "erst_n", "active": "low", "sync": false},
    {"port": "rrst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "hvx_tb",
    "files": ["model/hvx_ref_model.sv", "tb/hvx_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1 +eclk_offset_ps=20",
      "+test=latency +seed=2 +eclk_offset_ps=-40",
      "+test=order +seed=3 +eclk_offset_ps=40",
      "+test=backpressure +seed=4 +eclk_offset_ps=-13",
      "+test=limits +seed=5 +eclk_offset_ps=7",
      "+test=registers +seed=6 +eclk_offset_ps=-29 +rclk_period_ps=4001",
      "+test=resets +seed=7 +eclk_offset_ps=33",
      "+test=reset_states +seed=8 +eclk_offset_ps=-7",
      "+test=bank_fill +seed=9 +eclk_offset_ps=0",
      "+test=credit_return +seed=10 +eclk_offset_ps=-35",
      "+test=egress_reset +seed=11 +eclk_offset_ps=25",
      "+test=idle +seed=12 +eclk_offset_ps=-20"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/hvx_ref_model.sv",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/hvx_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
