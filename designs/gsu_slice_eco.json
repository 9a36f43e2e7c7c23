{
  "top": "gsu_slice",
  "files": [
    "build/eco/rtl/common/gsu_pkg.sv",
    "build/eco/rtl/common/gsu_clock_gate.sv",
    "build/eco/rtl/common/gsu_sram_256x64.sv",
    "build/eco/rtl/slice/gsu_slice_cmd_fifo.sv",
    "build/eco/rtl/slice/gsu_slice_accum.sv",
    "build/eco/rtl/slice/gsu_slice_query.sv",
    "build/eco/rtl/slice/gsu_slice_divider.sv",
    "build/eco/rtl/slice/gsu_slice_bank.sv",
    "build/eco/rtl/slice/gsu_slice_clear.sv",
    "build/eco/rtl/slice/gsu_slice_status.sv",
    "build/eco/rtl/slice/gsu_slice.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "gsu_slice_tb", "files": ["build/eco/model/gsu_slice_model.sv", "build/eco/tb/gsu_slice_tb.sv"], "inc": [], "data": [], "seconds": 20, "plusargs": ["+test=workload +seed=13", "+test=protocol +seed=1", "+test=accumulate +seed=2", "+test=collide,replace +seed=3", "+test=macro +seed=5", "+test=visible +seed=6", "+test=edges +seed=7", "+test=latency,stale +seed=8", "+test=reset +seed=9", "+test=random +seed=10", "+test=random +seed=11 +resets=2", "+test=random +seed=12 +commands=12000"]},
  "spec": "doc/specification.rst",
  "model": null,
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/gsu_slice/config.mk", "sdc": ["flow/constraints/gsu_slice_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
