{
  "top": "gsu",
  "files": [
    "build/eco/rtl/common/gsu_pkg.sv",
    "build/eco/rtl/common/gsu_clock_gate.sv",
    "build/eco/rtl/common/gsu_reset_sync.sv",
    "build/eco/rtl/common/gsu_skid.sv",
    "build/eco/rtl/common/gsu_sram_256x32.sv",
    "build/eco/rtl/common/gsu_sram_256x64.sv",
    "build/eco/rtl/common/gsu_sync.sv",
    "build/eco/rtl/slice/gsu_slice.sv",
    "build/eco/rtl/slice/gsu_slice_accum.sv",
    "build/eco/rtl/slice/gsu_slice_bank.sv",
    "build/eco/rtl/slice/gsu_slice_clear.sv",
    "build/eco/rtl/slice/gsu_slice_cmd_fifo.sv",
    "build/eco/rtl/slice/gsu_slice_divider.sv",
    "build/eco/rtl/slice/gsu_slice_query.sv",
    "build/eco/rtl/slice/gsu_slice_status.sv",
    "build/eco/rtl/top/gsu_blend.sv",
    "build/eco/rtl/top/gsu_distributor.sv",
    "build/eco/rtl/top/gsu_fifo.sv",
    "build/eco/rtl/top/gsu_frontend.sv",
    "build/eco/rtl/top/gsu_gather.sv",
    "build/eco/rtl/top/gsu_grid_axis.sv",
    "build/eco/rtl/top/gsu_linebuf.sv",
    "build/eco/rtl/top/gsu_output.sv",
    "build/eco/rtl/top/gsu_pass_ctrl.sv",
    "build/eco/rtl/top/gsu_patch_table.sv",
    "build/eco/rtl/top/gsu_point_queue.sv",
    "build/eco/rtl/top/gsu_reconstruct.sv",
    "build/eco/rtl/top/gsu_regs.sv",
    "build/eco/rtl/top/gsu_request_cdc.sv",
    "build/eco/rtl/top/gsu_snapshot_cdc.sv",
    "build/eco/rtl/top/gsu_upsampler.sv",
    "build/eco/rtl/top/gsu.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}, {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {"top": "gsu_tb", "files": ["build/eco/model/gsu_model.sv", "build/eco/tb/gsu_tb_frames.sv", "build/eco/tb/gsu_tb_bench.sv", "build/eco/tb/gsu_tb.sv"], "inc": [], "data": [], "seconds": 40, "timescale": "1ns/1ps", "plusargs": ["+test=workload", "+test=stress +seed=1", "+test=stress +seed=2", "+test=resets +seed=1", "+test=resets +seed=2 +test_mode=1", "+test=conflicts +seed=1", "+test=frames +seed=1", "+test=edges +seed=1", "+test=control +seed=1", "+test=last +seed=1"]},
  "spec": "doc/specification.rst",
  "model": null,
  "macros": ["fakeram_256x64", "fakeram7_256x32", "gsu_slice"],
  "platform": "asap7",
  "flow": {"config": "flow/gsu/config.mk", "sdc": ["build/eco/flow/constraints/gsu_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
