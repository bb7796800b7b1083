{
  "top": "galah_chip",
  "files": [
    "rtl/galah_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/output_hold.sv",
    "rtl/sync_bits.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_2p.sv",
    "rtl/mbist_collar.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/count_bank.sv",
    "rtl/pattern_hist.sv",
    "rtl/g2_history.sv",
    "rtl/g2_scanner.sv",
    "rtl/tag_rx.sv",
    "rtl/dpll.sv",
    "rtl/resampler.sv",
    "rtl/occupancy.sv",
    "rtl/spi_slave.sv",
    "rtl/regs.sv",
    "rtl/clock_reset.sv",
    "rtl/galah_core.sv",
    "rtl/galah_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "tag_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "spi_sck", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "galah_tb",
    "files": ["tb/galah_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=load_full", "+test=load_idle", "+test=load_partial", "+test=g2_peak", "+test=pulse_peak", "+test=spi", "+test=resets", "+test=lock", "+test=placement", "+test=g2_exact", "+test=drain", "+test=bist"]
  },
  "spec": "doc/spec.rst",
  "model": "model/galah_model.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/galah_func.sdc"]},
  "goal": {"figure": "bench_g2_peak_updates_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
