{
  "top": "rtmr",
  "files": [
    "rtl/rtmr_pkg.sv",
    "rtl/rtmr_gf_pkg.sv",
    "rtl/rtmr.sv",
    "rtl/rtmr_bc.sv",
    "rtl/rtmr_bypass.sv",
    "rtl/rtmr_cfg_sink.sv",
    "rtl/rtmr_chien_forney.sv",
    "rtl/rtmr_clock_gate.sv",
    "rtl/rtmr_crc16.sv",
    "rtl/rtmr_delay_buf.sv",
    "rtl/rtmr_err_queue.sv",
    "rtl/rtmr_fec.sv",
    "rtl/rtmr_fec_lane.sv",
    "rtl/rtmr_iso_clamp.sv",
    "rtl/rtmr_kes.sv",
    "rtl/rtmr_keystream.sv",
    "rtl/rtmr_mbist.sv",
    "rtl/rtmr_power_ctrl.sv",
    "rtl/rtmr_reencode.sv",
    "rtl/rtmr_regs.sv",
    "rtl/rtmr_reset_sync.sv",
    "rtl/rtmr_rx.sv",
    "rtl/rtmr_sram_2p.sv",
    "rtl/rtmr_stat_snap.sv",
    "rtl/rtmr_sync.sv",
    "rtl/rtmr_syndrome.sv",
    "rtl/rtmr_tap.sv",
    "rtl/rtmr_tx.sv",
    "rtl/rtmr_txbuf.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 7.2727, "target_ns": 7.2727},
    {"port": "tx_clk", "period_ns": 7.2727, "target_ns": 7.2727},
    {"port": "bc_clk", "period_ns": 80.0, "target_ns": 80.0},
    {"port": "tck", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "tx_rst_n", "active": "low", "sync": false},
    {"port": "bc_rst_n", "active": "low", "sync": false},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "rtmr_tb",
    "files": ["tb/rtmr_tb_pkg.sv", "tb/rtmr_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=bypass",
      "+test=uncorrectable",
      "+test=fill",
      "+test=modes",
      "+test=resets",
      "+test=backchannel",
      "+test=registers",
      "+test=mbist",
      "+test=jtag",
      "+test=align",
      "+test=power"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rtmr/line.py",
  "macros": ["RM_IHPSG13_2P_256x16_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/rtmr.sdc"]},
  "goal": {"figure": "bench_bytes_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
