{
  "top": "tcc_chip",
  "files": [
    "rtl/tcc_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_sync_edge.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_div3.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/async_fifo.sv",
    "rtl/port_rx.sv",
    "rtl/align_buffer.sv",
    "rtl/table_lane.sv",
    "rtl/crossbar.sv",
    "rtl/energy_rank.sv",
    "rtl/group_tree.sv",
    "rtl/top2_select.sv",
    "rtl/float_encode.sv",
    "rtl/output_tx.sv",
    "rtl/datapath.sv",
    "rtl/frame_counter.sv",
    "rtl/ring_link.sv",
    "rtl/reg_bank.sv",
    "rtl/mbist.sv",
    "rtl/tcc_core.sv",
    "rtl/tcc_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "CLK",
      "period_ns": 8.3167,
      "target_ns": 8.3167
    },
    {
      "port": "A_CLK",
      "period_ns": 24.9501,
      "target_ns": 24.9501
    },
    {
      "port": "B_CLK",
      "period_ns": 24.9501,
      "target_ns": 24.9501
    },
    {
      "port": "C_CLK",
      "period_ns": 24.9501,
      "target_ns": 24.9501
    },
    {
      "port": "RING_CLK",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "RST_N",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "RING_RST_N",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tcc_tb",
    "files": [
      "model/tcc_model_pkg.sv",
      "tb/tcc_tb_pkg.sv",
      "tb/tcc_port_driver.sv",
      "tb/tcc_ring_driver.sv",
      "tb/tcc_ring_monitor.sv",
      "tb/tcc_ring_chip_model.sv",
      "tb/tcc_output_monitor.sv",
      "tb/tcc_pin_assertions.sv",
      "tb/tcc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": null,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=1",
      "+test=align +seed=1",
      "+test=reset_chip +seed=1",
      "+test=reset_ring +seed=1",
      "+test=ring +seed=1",
      "+test=bist +seed=1",
      "+test=drift +seed=1",
      "+test=parity +seed=1",
      "+test=ranking +seed=1",
      "+test=test_mode +seed=1",
      "+test=registers +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/tcc_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tcc_func.sdc",
      "constraints/tcc_scan.sdc",
      "constraints/tcc_bist.sdc",
      "constraints/tcc_capture.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
