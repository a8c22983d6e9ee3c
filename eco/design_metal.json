{
  "top": "tcc_chip",
  "files": [
    "build/metal/src/rtl/tcc_pkg.sv",
    "build/metal/src/rtl/sync_2ff.sv",
    "build/metal/src/rtl/reset_sync.sv",
    "build/metal/src/rtl/clock_mux.sv",
    "build/metal/src/rtl/clock_div3.sv",
    "build/metal/src/rtl/sram_256x32.sv",
    "build/metal/src/rtl/sram_512x32.sv",
    "build/metal/src/rtl/async_fifo.sv",
    "build/metal/src/rtl/port_rx.sv",
    "build/metal/src/rtl/align_buffer.sv",
    "build/metal/src/rtl/table_lane.sv",
    "build/metal/src/rtl/crossbar.sv",
    "build/metal/src/rtl/energy_rank.sv",
    "build/metal/src/rtl/group_tree.sv",
    "build/metal/src/rtl/top2_select.sv",
    "build/metal/src/rtl/float_encode.sv",
    "build/metal/src/rtl/output_tx.sv",
    "build/metal/src/rtl/datapath.sv",
    "build/metal/src/rtl/frame_counter.sv",
    "build/metal/src/rtl/ring_link.sv",
    "build/metal/src/rtl/reg_bank.sv",
    "build/metal/src/rtl/mbist.sv",
    "build/metal/src/rtl/tcc_core.sv",
    "build/metal/src/rtl/tcc_chip.sv"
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
      "build/metal/src/model/tcc_model_pkg.sv",
      "build/metal/src/tb/tcc_tb_pkg.sv",
      "build/metal/src/tb/tcc_port_driver.sv",
      "build/metal/src/tb/tcc_ring_driver.sv",
      "build/metal/src/tb/tcc_ring_monitor.sv",
      "build/metal/src/tb/tcc_ring_chip_model.sv",
      "build/metal/src/tb/tcc_output_monitor.sv",
      "build/metal/src/tb/tcc_pin_assertions.sv",
      "build/metal/src/tb/tcc_tb.sv"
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
  "model": "build/metal/src/model/tcc_model_pkg.sv",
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
