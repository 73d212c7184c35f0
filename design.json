{
  "top": "spgemm",
  "files": [
    "rtl/spgemm_sync.sv",
    "rtl/spgemm_clock_gate.sv",
    "rtl/spgemm_reset.sv",
    "rtl/spgemm_bank_ram.sv",
    "rtl/spgemm_aq_ram.sv",
    "rtl/spgemm_cq_ram.sv",
    "rtl/spgemm_fp_add.sv",
    "rtl/spgemm_fp_mul.sv",
    "rtl/spgemm_link_fifo.sv",
    "rtl/spgemm_merge_node.sv",
    "rtl/spgemm_leaf_tasks.sv",
    "rtl/spgemm_leaf_slots.sv",
    "rtl/spgemm_leaf_drain.sv",
    "rtl/spgemm_leaf.sv",
    "rtl/spgemm_fill.sv",
    "rtl/spgemm_request.sv",
    "rtl/spgemm_a_queue.sv",
    "rtl/spgemm_sequencer.sv",
    "rtl/spgemm_c_fifo.sv",
    "rtl/spgemm_regs.sv",
    "rtl/spgemm_apb.sv",
    "rtl/spgemm_thru.sv",
    "rtl/spgemm.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "pclk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "spgemm_tb",
    "files": ["tb/spgemm_tb_pkg.sv", "tb/spgemm_tb.sv"],
    "inc": [],
    "data": ["tests/cases/*.hex"],
    "timescale": "1ns/1ps",
    "seconds": 7,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=throughput +seed=2",
      "+test=single_leaf +seed=3",
      "+test=backpressure +seed=4",
      "+test=special +seed=5",
      "+test=errors +seed=6",
      "+test=resets +seed=7",
      "+test=registers +seed=8",
      "+test=idle +seed=9",
      "+test=partial +seed=10",
      "+test=thru +seed=11",
      "+test=random +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/spgemm_model.py",
  "macros": ["fakeram7_64x256", "fakeregfile_64x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/spgemm_func.sdc"]},
  "goal": {"figure": "bench_root_rate_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
