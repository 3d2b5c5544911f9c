{
  "top": "yser_fld",
  "files": [
    "build/decision/rtl/fld_pkg.sv",
    "build/decision/rtl/clk_mux.sv",
    "build/decision/rtl/sram_256x32.sv",
    "build/decision/rtl/combiner.sv",
    "build/decision/rtl/drc_sel.sv",
    "build/decision/rtl/fb_tx.sv",
    "build/decision/rtl/hbf_decim.sv",
    "build/decision/rtl/mac_dec.sv",
    "build/decision/rtl/pad_in.sv",
    "build/decision/rtl/pad_iovdd.sv",
    "build/decision/rtl/pad_iovss.sv",
    "build/decision/rtl/pad_out.sv",
    "build/decision/rtl/pad_vdd.sv",
    "build/decision/rtl/pad_vss.sv",
    "build/decision/rtl/sram_64x64.sv",
    "build/decision/rtl/pilot_est.sv",
    "build/decision/rtl/despread.sv",
    "build/decision/rtl/pilot_acc.sv",
    "build/decision/rtl/pn_gen.sv",
    "build/decision/rtl/walsh16.sv",
    "build/decision/rtl/finger.sv",
    "build/decision/rtl/time_track.sv",
    "build/decision/rtl/rake_sched.sv",
    "build/decision/rtl/rake.sv",
    "build/decision/rtl/regfile.sv",
    "build/decision/rtl/rst_sync.sv",
    "build/decision/rtl/clk_gate.sv",
    "build/decision/rtl/sram_512x64.sv",
    "build/decision/rtl/smp_buf.sv",
    "build/decision/rtl/smp_rx.sv",
    "build/decision/rtl/spi_slave.sv",
    "build/decision/rtl/async_fifo.sv",
    "build/decision/rtl/sym_tx.sv",
    "build/decision/rtl/sync2.sv",
    "build/decision/rtl/time_base.sv",
    "build/decision/rtl/yser_fld.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.477,
      "target_ns": 8.477
    },
    {
      "port": "clk_sample",
      "period_ns": 25.431,
      "target_ns": 25.431
    },
    {
      "port": "spi_sck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "yser_fld_tb",
    "files": [
      "build/decision/tb/yser_fld_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=colocated",
      "+test=resets",
      "+test=spi",
      "+test=frame",
      "+test=strobe",
      "+test=drc",
      "+test=modes",
      "+test=history",
      "+test=far",
      "+test=lag_max",
      "+test=rejoin"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/decision/model/fld_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "rake"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/yser_fld/config.mk",
    "sdc": [
      "constraints/yser_fld_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_chip_cycles",
    "claimed": 96.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
