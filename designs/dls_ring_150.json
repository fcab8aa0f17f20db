{
  "top": "dls_ring",
  "files": [
    "rtl/dls_pkg.sv",
    "rtl/dls_clock_gate.sv",
    "rtl/dls_reset_sync.sv",
    "rtl/dls_sram_2p256x32.sv",
    "rtl/dls_march.sv",
    "rtl/ring_input.sv",
    "rtl/ring_queue.sv",
    "rtl/ring_bank.sv",
    "rtl/ring_drain.sv",
    "rtl/ring_bist.sv",
    "rtl/dls_ring.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "acamar_dls_tb",
    "files": [
      "rtl/dls_sram_1p256x32.sv",
      "rtl/dls_sram_1p256x64.sv",
      "rtl/dls_link_in.sv",
      "rtl/dls_key_table.sv",
      "rtl/dls_expand.sv",
      "rtl/dls_feedback.sv",
      "rtl/dls_slot_xbar.sv",
      "rtl/dls_timestep.sv",
      "rtl/dls_config.sv",
      "rtl/dls_link_out.sv",
      "rtl/dls_bist_ctrl.sv",
      "rtl/acamar_dls.sv",
      "tb/acamar_dls_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_ring_1",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=pipeline +seed=2",
      "+test=config +seed=3",
      "+test=feedback +seed=4",
      "+test=saturation +seed=5",
      "+test=ticks +seed=6",
      "+test=reset +seed=7",
      "+test=bist +seed=8",
      "+test=bist_traffic +seed=9 +descending",
      "+test=random +seed=10",
      "+test=reset +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=random +seed=12 +verilator+rand+reset+2 +verilator+seed+12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dls_ref.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/dls_ring.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Generic Architecture for ATM Systems"
    ]
  }
}
