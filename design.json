{
  "top": "duffel_mpr",
  "files": [
    "rtl/mpr_sync.sv",
    "rtl/mpr_reset_sync.sv",
    "rtl/mpr_clock_mux.sv",
    "rtl/mpr_clock_gate.sv",
    "rtl/mpr_clkrst.sv",
    "rtl/mpr_sram_256x32.sv",
    "rtl/mpr_sram_512x32.sv",
    "rtl/mpr_in.sv",
    "rtl/mpr_lane.sv",
    "rtl/mpr_shared_lane.sv",
    "rtl/mpr_sum.sv",
    "rtl/mpr_tap_unit.sv",
    "rtl/mpr_engine.sv",
    "rtl/mpr_async_fifo.sv",
    "rtl/mpr_host.sv",
    "rtl/mpr_epoch.sv",
    "rtl/duffel_mpr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_smp", "period_ns": 12.218875, "target_ns": 12.218875},
    {"port": "clk_ref", "period_ns": 97.751, "target_ns": 97.751},
    {"port": "clk_host", "period_ns": 16.0, "target_ns": 16.0},
    {"port": "scan_clk", "period_ns": null, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "duffel_mpr_tb",
    "files": ["tb/duffel_mpr_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=fraction +scan_mode=1",
      "+test=epochs",
      "+test=missing",
      "+test=malformed",
      "+test=backpressure",
      "+test=host_fast +host_period_ps=7100",
      "+test=host_slow +host_period_ps=41300",
      "+test=reset",
      "+test=lanes",
      "+test=input_errors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mpr_model.py",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/duffel_mpr.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
