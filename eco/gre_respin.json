{
  "top": "gre",
  "files": [
    "build/respin/src/rtl/gre_sync.sv",
    "build/respin/src/rtl/gre_reset_sync.sv",
    "build/respin/src/rtl/gre_clock_gate.sv",
    "build/respin/src/rtl/gre_sram_256x32.sv",
    "build/respin/src/rtl/gre_sram_256x128.sv",
    "build/respin/src/rtl/gre_ingest.sv",
    "build/respin/src/rtl/gre_recip.sv",
    "build/respin/src/rtl/gre_rate.sv",
    "build/respin/src/rtl/gre_lane.sv",
    "build/respin/src/rtl/gre_reduce.sv",
    "build/respin/src/rtl/gre_seq.sv",
    "build/respin/src/rtl/gre.sv"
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
    "files": ["build/respin/src/tb/gre_tb.sv"],
    "inc": [],
    "data": ["build/respin/src/tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1 +cases=build/respin/src/tests/cases",
      "+test=offset +seed=2 +cases=build/respin/src/tests/cases",
      "+test=mixed +seed=3 +cases=build/respin/src/tests/cases",
      "+test=config +seed=4 +cases=build/respin/src/tests/cases",
      "+test=ingest +seed=5 +cases=build/respin/src/tests/cases",
      "+test=extreme +seed=6 +cases=build/respin/src/tests/cases",
      "+test=reset_core +seed=7 +cases=build/respin/src/tests/cases",
      "+test=reset_ingest +seed=8 +cases=build/respin/src/tests/cases",
      "+test=reset_both +seed=9 +cases=build/respin/src/tests/cases",
      "+test=mixed +seed=10 +cases=build/respin/src/tests/cases",
      "+test=saturate +seed=11 +then=exponent +cases=build/respin/src/tests/cases",
      "+test=low_energy +seed=12 +then=hold +cases=build/respin/src/tests/cases"
    ]
  },
  "spec": "build/respin/src/doc/plan.rst",
  "model": "build/respin/src/model/gre_model.py",
  "macros": ["fakeram7_256x32", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/gre_func.sdc"]},
  "goal": {"figure": "bench_cycles_per_group", "claimed": 576},
  "lineage": {"kind": "own", "documents": []}
}
