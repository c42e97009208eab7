{
  "top": "munising_miu",
  "files": [
    "rtl/miu_fp_pkg.sv",
    "rtl/miu_rcp_seed_pkg.sv",
    "rtl/miu_schedule_pkg.sv",
    "rtl/miu_clock_gate.sv",
    "rtl/miu_fma.sv",
    "rtl/miu_rcp.sv",
    "rtl/miu_tile_rx.sv",
    "rtl/miu_opfile.sv",
    "rtl/miu_tile_seq.sv",
    "rtl/miu_tile_tx.sv",
    "rtl/miu_tile.sv",
    "rtl/miu_sram_256x256.sv",
    "rtl/miu_reset_ctrl.sv",
    "rtl/miu_job_in.sv",
    "rtl/miu_kf_index.sv",
    "rtl/miu_kf_store.sv",
    "rtl/miu_cfg_decoder.sv",
    "rtl/miu_dispatch.sv",
    "rtl/miu_collect.sv",
    "rtl/munising_miu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "munising_miu_tb",
    "files": [
      "tb/munising_miu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=backpressure",
      "+test=reset",
      "+test=gaps",
      "+test=late",
      "+test=chain",
      "+test=kforder",
      "+test=enables",
      "+test=special",
      "+test=random",
      "+test=scan"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/miu_model.py",
  "macros": [
    "fakeram7_256x256",
    "miu_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/munising_miu/config.mk",
    "sdc": [
      "flow/sdc/munising_miu.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_jobs_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
