{
  "top": "gre",
  "files": [
    "rtl/gre_sync.sv",
    "rtl/gre_reset_sync.sv",
    "rtl/gre_clock_gate.sv",
    "rtl/gre_sram_256x32.sv",
    "rtl/gre_sram_256x128.sv",
    "rtl/gre_ingest.sv",
    "rtl/gre_recip.sv",
    "rtl/gre_rate.sv",
    "rtl/gre_lane.sv",
    "rtl/gre_reduce.sv",
    "rtl/gre_seq.sv",
    "rtl/gre.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "clk_ing", "period_ns": 2.0345, "target_ns": 2.0345}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_ing_n", "active": "low", "sync": false}],
  "bench": {
    "top": "gre_tb",
    "files": ["tb/gre_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=offset +seed=2",
      "+test=mixed +seed=3",
      "+test=config +seed=4",
      "+test=ingest +seed=5",
      "+test=extreme +seed=6",
      "+test=reset_core +seed=7",
      "+test=reset_ingest +seed=8",
      "+test=reset_both +seed=9",
      "+test=mixed +seed=10",
      "+test=exponent +seed=11",
      "+test=hold +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/gre_model.py",
  "macros": ["fakeram7_256x32", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/gre_func.sdc"]},
  "goal": {"figure": "bench_cycles_per_group", "claimed": 576},
  "lineage": {"kind": "own", "documents": []}
}
