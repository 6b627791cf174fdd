{
  "top": "dmrs_jce",
  "files": [
    "rtl/jce_sync.sv",
    "rtl/jce_clock_gate.sv",
    "rtl/jce_reset.sv",
    "rtl/jce_cfg_port.sv",
    "rtl/jce_registers.sv",
    "rtl/jce_ingest.sv",
    "rtl/jce_sram.sv",
    "rtl/jce_tile_memory.sv",
    "rtl/jce_sequencer.sv",
    "rtl/jce_corr_lane.sv",
    "rtl/jce_correlator.sv",
    "rtl/jce_cordic.sv",
    "rtl/jce_divider.sv",
    "rtl/jce_multiplier.sv",
    "rtl/jce_tracker.sv",
    "rtl/jce_comb_lane.sv",
    "rtl/jce_combiner.sv",
    "rtl/jce_smoother.sv",
    "rtl/jce_output.sv",
    "rtl/dmrs_jce.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.7407, "target_ns": 0.7407},
    {"port": "cfg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "dmrs_jce_tb",
    "files": ["tb/dmrs_jce_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=orders +seed=2",
      "+test=adversarial +seed=3",
      "+test=sizes +seed=4",
      "+test=backpressure +seed=5",
      "+test=idle +seed=6",
      "+test=core_reset +seed=7",
      "+test=cfg_reset +seed=8",
      "+test=reset_min +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=windows +seed=10",
      "+test=registers +seed=11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/jce.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": ["constraints/dmrs_jce_func.sdc"]
  },
  "goal": {"figure": "bench_tile_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
