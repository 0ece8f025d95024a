{
  "top": "ste",
  "files": [
    "rtl/ste_sync.sv",
    "rtl/ste_clock_gate.sv",
    "rtl/ste_sram.sv",
    "rtl/ste_banks.sv",
    "rtl/ste_loader.sv",
    "rtl/ste_fetch.sv",
    "rtl/ste_align.sv",
    "rtl/ste_kbuf.sv",
    "rtl/ste_sad_lane.sv",
    "rtl/ste_sad_array.sv",
    "rtl/ste_minsel.sv",
    "rtl/ste_fit.sv",
    "rtl/ste_search.sv",
    "rtl/ste_strain.sv",
    "rtl/ste_seq.sv",
    "rtl/ste_streamer.sv",
    "rtl/ste_core_xing.sv",
    "rtl/ste_regs.sv",
    "rtl/ste_pass.sv",
    "rtl/ste.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.888, "target_ns": 0.888},
    {"port": "bus_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "fab_clk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "bus_rst_n", "active": "low", "sync": false},
    {"port": "fab_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ste_tb",
    "files": ["tb/ste_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=grid",
      "+test=backpressure",
      "+test=flat",
      "+test=edges",
      "+test=xfit",
      "+test=malformed",
      "+test=config",
      "+test=reset_core",
      "+test=reset_fab",
      "+test=reset_bus",
      "+test=reset_all"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/ste_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/ste_func.sdc"]},
  "goal": {"figure": "frames_per_s_at_16_lanes", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
