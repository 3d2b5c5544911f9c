{
  "top": "yser_fld",
  "files": [
    "build/eco/rtl/fld_pkg.sv",
    "build/eco/rtl/clk_mux.sv",
    "build/eco/rtl/sram_256x32.sv",
    "build/eco/rtl/combiner.sv",
    "build/eco/rtl/drc_sel.sv",
    "build/eco/rtl/fb_tx.sv",
    "build/eco/rtl/hbf_decim.sv",
    "build/eco/rtl/mac_dec.sv",
    "build/eco/rtl/pad_in.sv",
    "build/eco/rtl/pad_iovdd.sv",
    "build/eco/rtl/pad_iovss.sv",
    "build/eco/rtl/pad_out.sv",
    "build/eco/rtl/pad_vdd.sv",
    "build/eco/rtl/pad_vss.sv",
    "build/eco/rtl/sram_64x64.sv",
    "build/eco/rtl/pilot_est.sv",
    "build/eco/rtl/despread.sv",
    "build/eco/rtl/pilot_acc.sv",
    "build/eco/rtl/pn_gen.sv",
    "build/eco/rtl/walsh16.sv",
    "build/eco/rtl/finger.sv",
    "build/eco/rtl/time_track.sv",
    "build/eco/rtl/rake_sched.sv",
    "build/eco/rtl/rake.sv",
    "build/eco/rtl/regfile.sv",
    "build/eco/rtl/rst_sync.sv",
    "build/eco/rtl/clk_gate.sv",
    "build/eco/rtl/sram_512x64.sv",
    "build/eco/rtl/smp_buf.sv",
    "build/eco/rtl/smp_rx.sv",
    "build/eco/rtl/spi_slave.sv",
    "build/eco/rtl/async_fifo.sv",
    "build/eco/rtl/sym_tx.sv",
    "build/eco/rtl/sync2.sv",
    "build/eco/rtl/time_base.sv",
    "build/eco/rtl/yser_fld.sv"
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
      "build/eco/tb/yser_fld_tb.sv"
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
      "+test=reassign",
      "+test=drc",
      "+test=modes",
      "+test=assign",
      "+test=history",
      "+test=filter"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/model/fld_model.py",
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
