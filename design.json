{
  "top": "sched",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/row_station.sv",
    "rtl/demand_ram.sv",
    "rtl/store_ram.sv",
    "rtl/lane_skid.sv",
    "rtl/ingest_xbar.sv",
    "rtl/bank_pair.sv",
    "rtl/match_engine.sv",
    "rtl/engine_chain.sv",
    "rtl/sched_store.sv",
    "rtl/epoch_seq.sv",
    "rtl/cfg_cdc.sv",
    "rtl/status_cdc.sv",
    "rtl/ring_node.sv",
    "rtl/sched.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "ring_clk", "period_ns": 8.0, "target_ns": 8.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "sched_tb",
    "files": ["model/sched_model_pkg.sv", "tb/macros/fakeregfile_64x64.sv", "tb/macros/fakeregfile_128x64.sv", "tb/sched_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=uniform", "+test=exact +seed=3", "+test=config +seed=4", "+test=ingest +seed=5", "+test=residue", "+test=resets +seed=7", "+test=resets +seed=11 +verilator+rand+reset+2", "+test=pulses +seed=8", "+test=ring +seed=9", "+test=crossing +seed=12"]
  },
  "spec": "doc/specification.rst",
  "model": "model/sched_model_pkg.sv",
  "macros": ["fakeregfile_64x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/sdc/func.sdc"]},
  "goal": {"figure": "bench_schedule_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
