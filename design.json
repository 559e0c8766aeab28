{
  "top": "chol",
  "files": [
    "rtl/chol_pkg.sv",
    "rtl/chol_sync.sv",
    "rtl/chol_clock_gate.sv",
    "rtl/chol_sram_regfile.sv",
    "rtl/chol_sram_table.sv",
    "rtl/chol_sram_update.sv",
    "rtl/chol_sram_map.sv",
    "rtl/chol_fp_fma.sv",
    "rtl/chol_fp_add.sv",
    "rtl/chol_rsqrt_seed.sv",
    "rtl/chol_stream_in.sv",
    "rtl/chol_sequencer.sv",
    "rtl/chol_diag.sv",
    "rtl/chol_pe.sv",
    "rtl/chol_array.sv",
    "rtl/chol_update_buffers.sv",
    "rtl/chol_scatter.sv",
    "rtl/chol_bank_arbiter.sv",
    "rtl/chol_bank_crossbar.sv",
    "rtl/chol_stream_out.sv",
    "rtl/chol.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.111, "target_ns": 1.111}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "chol_tb",
    "files": ["tb/chol_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+case=workload",
      "+case=random +seed=1 +gaps=30 +hold=30",
      "+case=faults +seed=2 +gaps=20 +hold=20 +then=refault",
      "+case=tree +seed=3 +gaps=10 +hold=10",
      "+case=limits +seed=6 +hold=20",
      "+case=collide +seed=7",
      "+case=merge +seed=8 +hold=50",
      "+case=random +seed=9 +gaps=60 +hold=70",
      "+case=random +reset=mid +seed=4 +gaps=10 +hold=30",
      "+case=tree +reset=mid +seed=10",
      "+case=faults +reset=random +seed=11 +hold=30",
      "+case=workload +reset=random +seed=5 +solve_resets=16"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/chol_model.py",
  "macros": ["fakeregfile_128x64", "fakeram7_128x64", "fakeram_256x128", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/chol.settings.tcl", "sdc": ["flow/chol_func.sdc"]},
  "goal": {"figure": "supernode_cycles_x_pes", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
