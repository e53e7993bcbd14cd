{
  "top": "frc",
  "files": [
    "rtl/frc_reset_sync.sv",
    "rtl/frc_sync.sv",
    "rtl/frc_clock_gate.sv",
    "rtl/frc_ram_2p64x64.sv",
    "rtl/frc_ram_sp64x256.sv",
    "rtl/frc_intake.sv",
    "rtl/frc_gather_set.sv",
    "rtl/frc_gather.sv",
    "rtl/frc_block_store.sv",
    "rtl/frc_evict.sv",
    "rtl/frc_readmerge.sv",
    "rtl/frc_decoder_pkg.sv",
    "rtl/frc_decoder.sv",
    "rtl/frc_cost_lane.sv",
    "rtl/frc_cap_error.sv",
    "rtl/frc_encoder.sv",
    "rtl/frc_packer.sv",
    "rtl/frc_apb.sv",
    "rtl/frc_regs.sv",
    "rtl/frc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "pclk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {"top": "frc_tb", "files": ["model/frc_ref_pkg.sv", "tb/frc_tb.sv"], "inc": [], "data": ["tests/cases"], "seconds": 30, "timescale": "1ns/1ps", "plusargs": ["+test=workload", "+test=latency", "+test=registers", "+test=random +seed=1 +writes=12000", "+test=random +seed=2 +sets=2 +per_set=8 +flushes +writes=10000", "+test=random +seed=3 +sets=16 +per_set=5 +slow_l2 +writes=8000", "+test=directed", "+test=cases", "+test=encoder", "+test=core_reset", "+test=apb_reset", "+test=starve"]},
  "spec": "doc/specification.rst",
  "model": "model/frc_ref_pkg.sv",
  "macros": ["fakeregfile_64x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/frc_func.sdc"]},
  "goal": {"figure": "bench_encoder_cycles_per_block", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
