{
  "top": "pae_slice",
  "files": [
    "build/eco/eco1/rtl/pae_pkg.sv",
    "build/eco/eco1/rtl/pae_bank_port.sv",
    "build/eco/eco1/rtl/pae_clock_gate.sv",
    "build/eco/eco1/rtl/pae_fold.sv",
    "build/eco/eco1/rtl/pae_hash.sv",
    "build/eco/eco1/rtl/pae_ingest.sv",
    "build/eco/eco1/rtl/pae_lane.sv",
    "build/eco/eco1/rtl/pae_lane_add.sv",
    "build/eco/eco1/rtl/pae_lane_adj.sv",
    "build/eco/eco1/rtl/pae_lane_cov.sv",
    "build/eco/eco1/rtl/pae_lane_delay.sv",
    "build/eco/eco1/rtl/pae_lane_gate.sv",
    "build/eco/eco1/rtl/pae_lane_mul.sv",
    "build/eco/eco1/rtl/pae_lane_norm.sv",
    "build/eco/eco1/rtl/pae_lane_normal.sv",
    "build/eco/eco1/rtl/pae_lane_queue.sv",
    "build/eco/eco1/rtl/pae_lane_square.sv",
    "build/eco/eco1/rtl/pae_output.sv",
    "build/eco/eco1/rtl/pae_regs.sv",
    "build/eco/eco1/rtl/pae_reset_sync.sv",
    "build/eco/eco1/rtl/pae_resets.sv",
    "build/eco/eco1/rtl/pae_slice.sv",
    "build/eco/eco1/rtl/pae_sram.sv",
    "build/eco/eco1/rtl/pae_sync.sv",
    "build/eco/eco1/rtl/pae_sync_bus.sv",
    "build/eco/eco1/rtl/pae_sync_set.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "fab_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pae_slice_tb",
    "files": [
      "build/eco/eco1/tb/pae_ref_model.sv",
      "build/eco/eco1/tb/pae_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=banks",
      "+test=geometry",
      "+test=config",
      "+test=maint",
      "+test=stalls",
      "+test=resets +seed=3",
      "+test=resets +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
      "+test=transfer",
      "+test=cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/eco1/tb/pae_ref_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_cycles_per_point",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
