{
  "top": "quinault_sqp",
  "files": [
    "rtl/sqp_pkg.sv",
    "rtl/sqp_clock_gate.sv",
    "rtl/sqp_reset_sync.sv",
    "rtl/sqp_sram_regfile_128x64.sv",
    "rtl/sqp_sram_ring_256x64.sv",
    "rtl/sqp_sram_ctx_128x64.sv",
    "rtl/sqp_sram_region_64x256.sv",
    "rtl/sqp_rob.sv",
    "rtl/sqp_region.sv",
    "rtl/sqp_slots.sv",
    "rtl/sqp_cmd_in.sv",
    "rtl/sqp_cfg.sv",
    "rtl/sqp_sgl.sv",
    "rtl/sqp_fetch.sv",
    "rtl/sqp_cpl.sv",
    "rtl/sqp_order.sv",
    "rtl/sqp_packer.sv",
    "rtl/sqp_capsule.sv",
    "rtl/sqp_batcher.sv",
    "rtl/quinault_sqp.sv"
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
    "sync": false
  },
  "bench": {
    "top": "quinault_sqp_tb",
    "files": [
      "models/fakeregfile_128x64.v",
      "models/fakeram_256x64.v",
      "models/fakeram7_128x64.v",
      "models/fakeram7_64x256.v",
      "tb/sqp_tb_pkg.sv",
      "tb/sqp_tb_bench_pkg.sv",
      "tb/quinault_sqp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=keyed_latency",
      "+test=rates",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=errors",
      "+test=config",
      "+test=doorbell",
      "+test=r2,tags",
      "+test=reset",
      "+test=idle",
      "+test=vectors"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sqp_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc",
      "flow/constraints/scan_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_output_beat_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
