{
  "top": "olr_chip",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_1024x64.sv",
    "rtl/slot_timer.sv",
    "rtl/dsp_if.sv",
    "rtl/host_if.sv",
    "rtl/ingress_fifo.sv",
    "rtl/framer.sv",
    "rtl/gf_multiply.sv",
    "rtl/rs_encoder.sv",
    "rtl/interleaver.sv",
    "rtl/tone_mapper.sv",
    "rtl/ra_derive.sv",
    "rtl/ra_table.sv",
    "rtl/ra_ctrl.sv",
    "rtl/spi_slave.sv",
    "rtl/revision_bits.sv",
    "rtl/jtag_tap.sv",
    "rtl/mbist_engine.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/olr_core.sv",
    "rtl/olr_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.435,
      "target_ns": 9.435
    },
    {
      "port": "spi_sck",
      "period_ns": 100.0,
      "target_ns": 100.0
    },
    {
      "port": "jtag_tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "olr_tb",
    "files": [
      "tb/olr_tb_pkg.sv",
      "tb/spi_master.sv",
      "tb/jtag_master.sv",
      "tb/olr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=workload +parity=16 +board=slow +window=narrow",
      "+test=parity +board=slow",
      "+test=bitswap +board=slow",
      "+test=sos +window=narrow",
      "+test=errors +window=narrow",
      "+test=host +board=slow +window=narrow",
      "+test=reset",
      "+test=mbist +board=slow",
      "+test=mbist_faults",
      "+test=mbist_abort"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/olr/link.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_kbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
