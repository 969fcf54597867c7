{
  "top": "otter_cre",
  "files": [
    "rtl/cre_clock_gate.sv",
    "rtl/cre_sync.sv",
    "rtl/cre_reset_sync.sv",
    "rtl/cre_sram_1r1w.sv",
    "rtl/cre_upcast.sv",
    "rtl/cre_fp32_add.sv",
    "rtl/cre_lane.sv",
    "rtl/cre_round.sv",
    "rtl/cre_in.sv",
    "rtl/cre_slot_table.sv",
    "rtl/cre_row_issue.sv",
    "rtl/cre_send.sv",
    "rtl/cre_regs.sv",
    "rtl/cre_ring_node.sv",
    "rtl/otter_cre.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "otter_cre_tb",
    "files": ["tb/otter_cre_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=bf16_single",
      "+test=distance",
      "+test=full_table",
      "+test=backpressure",
      "+test=framing",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=random +seed=2",
      "+test=deep"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cre_model.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": {"figure": "bench_chunk_interval_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
