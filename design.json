{
  "top": "kayagum_sar",
  "files": [
    "rtl/kayagum_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/async_fifo.sv",
    "rtl/clock_reset.sv",
    "rtl/ring_rx_buffer.sv",
    "rtl/slot_classify.sv",
    "rtl/slot_access.sv",
    "rtl/insert_stage.sv",
    "rtl/seg_ingress.sv",
    "rtl/seg_writer.sv",
    "rtl/seg_queues.sv",
    "rtl/ras_writer.sv",
    "rtl/ras_context.sv",
    "rtl/ras_egress.sv",
    "rtl/dest_counters.sv",
    "rtl/ahb_regs.sv",
    "rtl/kayagum_sar.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "ring_clk", "period_ns": 13.333, "target_ns": 13.333},
    {"port": "hclk", "period_ns": 26.666, "target_ns": 26.666},
    {"port": "rx_clk", "period_ns": 13.333, "target_ns": 13.333},
    {"port": "port_clk", "period_ns": 16.0, "target_ns": 16.0},
    {"port": "scan_clk", "period_ns": null, "target_ns": 50.0}
  ],
  "reset": {"port": "ring_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hrst_n", "active": "low", "sync": false},
    {"port": "rx_rst_n", "active": "low", "sync": false},
    {"port": "port_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "kayagum_sar_tb",
    "files": [
      "tb/kayagum_tb_pkg.sv",
      "tb/tb_ahb_master.sv",
      "tb/tb_axis_source.sv",
      "tb/tb_axis_sink.sv",
      "tb/tb_ring_monitor.sv",
      "tb/tb_ring_peer.sv",
      "tb/kayagum_sar_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases/header_crc.hex", "tests/cases/cells.hex"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_ring",
      "+test=reset_h",
      "+test=reset_rx",
      "+test=reset_port",
      "+test=errors",
      "+test=buffers",
      "+test=framing",
      "+test=slip",
      "+test=peak"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/kayagum_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/kayagum_sar/setup.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
