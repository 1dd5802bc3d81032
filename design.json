{
  "top": "dfe_chip",
  "files": [
    "rtl/sync_2ff.sv", "rtl/sync_2ff_noreset.sv", "rtl/pulse_sync.sv", "rtl/strobe_sync.sv", "rtl/rst_sync.sv", "rtl/clk_gate.sv", "rtl/clk_mux.sv",
    "rtl/test_mux.sv", "rtl/dly_fixed.sv",
    "rtl/sram_sp_256x48.sv", "rtl/sram_sp_256x32.sv", "rtl/sram_dp_256x32.sv",
    "rtl/smp_rx.sv", "rtl/smp_fifo.sv", "rtl/dec_fifo.sv", "rtl/dec_tx.sv",
    "rtl/spi_slave.sv", "rtl/regs.sv", "rtl/jtag_tap.sv", "rtl/bsr.sv", "rtl/mbist.sv",
    "rtl/seq.sv", "rtl/dly_line.sv", "rtl/fff_lane.sv", "rtl/fff_sum.sv", "rtl/fbf.sv", "rtl/slicer.sv",
    "rtl/dfe_core.sv", "rtl/dfe_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 7.14, "target_ns": 7.14},
    {"port": "smp_clk", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "tck", "period_ns": 100.0, "target_ns": 100.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "trst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "dfe_tb",
    "files": ["tb/dfe_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=idle", "+test=quarter", "+test=resets", "+test=spi_weights",
                 "+test=links", "+test=framing", "+test=jtag", "+test=mbist"]
  },
  "spec": "doc/plan.rst",
  "model": "model/dfe_model.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/dfe_chip.sdc"]},
  "goal": {"figure": "bench_symbol_cycles", "claimed": 32},
  "lineage": {"kind": "own", "documents": []}
}
