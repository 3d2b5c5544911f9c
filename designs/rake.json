{
  "top": "rake",
  "files": [
    "rtl/fld_pkg.sv",
    "rtl/despread.sv",
    "rtl/pilot_acc.sv",
    "rtl/pn_gen.sv",
    "rtl/walsh16.sv",
    "rtl/finger.sv",
    "rtl/time_track.sv",
    "rtl/rake_sched.sv",
    "rtl/rake.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.477,
      "target_ns": 8.477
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
      "rtl/fld_pkg.sv",
      "rtl/clk_mux.sv",
      "rtl/sram_256x32.sv",
      "rtl/combiner.sv",
      "rtl/drc_sel.sv",
      "rtl/fb_tx.sv",
      "rtl/hbf_decim.sv",
      "rtl/mac_dec.sv",
      "rtl/pad_in.sv",
      "rtl/pad_iovdd.sv",
      "rtl/pad_iovss.sv",
      "rtl/pad_out.sv",
      "rtl/pad_vdd.sv",
      "rtl/pad_vss.sv",
      "rtl/sram_64x64.sv",
      "rtl/pilot_est.sv",
      "rtl/regfile.sv",
      "rtl/rst_sync.sv",
      "rtl/clk_gate.sv",
      "rtl/sram_512x64.sv",
      "rtl/smp_buf.sv",
      "rtl/smp_rx.sv",
      "rtl/spi_slave.sv",
      "rtl/async_fifo.sv",
      "rtl/sym_tx.sv",
      "rtl/sync2.sv",
      "rtl/time_base.sv",
      "rtl/yser_fld.sv",
      "tb/yser_fld_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_rake",
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=reassign",
      "+test=assign",
      "+test=fctl"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fld_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rake/config.mk",
    "sdc": [
      "constraints/rake_func.sdc"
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
