{
  "top": "lfa_lane",
  "files": [
    "rtl/lfa_pkg.sv",
    "rtl/lfa_clock_gate.sv",
    "rtl/lfa_sram.sv",
    "rtl/lfa_bank.sv",
    "rtl/lfa_slots.sv",
    "rtl/lfa_xxhash.sv",
    "rtl/lfa_ingest.sv",
    "rtl/lfa_seq_check.sv",
    "rtl/lfa_encoder.sv",
    "rtl/lfa_row_assembly.sv",
    "rtl/lfa_lane_front.sv",
    "rtl/lfa_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9596,
      "target_ns": 0.9596
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "oxpecker_lfa_tb",
    "files": [
      "rtl/lfa_crossbar.sv",
      "rtl/lfa_funnel.sv",
      "rtl/lfa_pack_sched.sv",
      "rtl/lfa_pack_sideband.sv",
      "rtl/lfa_packer.sv",
      "rtl/lfa_sync.sv",
      "rtl/lfa_reset_sync.sv",
      "rtl/lfa_cfg_cdc.sv",
      "rtl/lfa_status_cdc.sv",
      "rtl/lfa_apb.sv",
      "rtl/lfa_sequencer.sv",
      "rtl/lfa_header.sv",
      "rtl/lfa_egress.sv",
      "rtl/oxpecker_lfa.sv",
      "tb/oxpecker_lfa_tb_matcher.sv",
      "tb/oxpecker_lfa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=incompressible",
      "+test=egress_stall",
      "+test=sizes",
      "+test=violations",
      "+test=short_frames",
      "+test=config",
      "+test=same_lane",
      "+test=stalls +seed=2",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=apb"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lfa_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lfa_lane/config.mk",
    "sdc": [
      "flow/sdc/lfa_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_raw_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
