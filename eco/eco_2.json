{
  "top": "sched",
  "files": [
    "build/eco_2/src/rtl/sync_cell.sv",
    "build/eco_2/src/rtl/reset_sync.sv",
    "build/eco_2/src/rtl/clock_gate.sv",
    "build/eco_2/src/rtl/row_station.sv",
    "build/eco_2/src/rtl/demand_ram.sv",
    "build/eco_2/src/rtl/store_ram.sv",
    "build/eco_2/src/rtl/lane_skid.sv",
    "build/eco_2/src/rtl/ingest_xbar.sv",
    "build/eco_2/src/rtl/bank_pair.sv",
    "build/eco_2/src/rtl/match_engine.sv",
    "build/eco_2/src/rtl/engine_chain.sv",
    "build/eco_2/src/rtl/sched_store.sv",
    "build/eco_2/src/rtl/epoch_seq.sv",
    "build/eco_2/src/rtl/cfg_cdc.sv",
    "build/eco_2/src/rtl/status_cdc.sv",
    "build/eco_2/src/rtl/ring_node.sv",
    "build/eco_2/src/rtl/sched.sv"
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
    "files": ["build/eco_2/src/model/sched_model_pkg.sv", "build/eco_2/src/tb/macros/fakeregfile_64x64.sv", "build/eco_2/src/tb/macros/fakeregfile_128x64.sv", "build/eco_2/src/tb/sched_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=uniform", "+test=exact +seed=3", "+test=config +seed=4", "+test=ingest +seed=5", "+test=residue", "+test=resets +seed=7", "+test=resets +seed=11 +verilator+rand+reset+2", "+test=pulses +seed=8", "+test=ring +seed=9", "+test=crossing +seed=12", "+test=saturation +seed=13"]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco_2/src/model/sched_model_pkg.sv",
  "macros": ["fakeregfile_64x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/sdc/func.sdc"]},
  "goal": {"figure": "bench_schedule_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
