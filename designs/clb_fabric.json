{
  "top": "clb_fabric",
  "files": [
    "rtl/clb_pkg.sv",
    "rtl/clb_clock_gate.sv",
    "rtl/clb_timing_break.sv",
    "rtl/clb_xbar_mux.sv",
    "rtl/clb_module.sv",
    "rtl/clb_slot_frames.sv",
    "rtl/clb_cluster.sv",
    "rtl/clb_frame_port.sv",
    "rtl/clb_tile.sv",
    "rtl/clb_reset_sync.sv",
    "rtl/clb_sync.sv",
    "rtl/clb_ecc_encode.sv",
    "rtl/clb_ecc_check.sv",
    "rtl/clb_apb_slave.sv",
    "rtl/clb_apb_cdc.sv",
    "rtl/clb_registers.sv",
    "rtl/clb_mode_control.sv",
    "rtl/clb_stream_rx.sv",
    "rtl/clb_stream_tx.sv",
    "rtl/clb_frame_engine.sv",
    "rtl/clb_scrubber.sv",
    "rtl/clb_frame_bus.sv",
    "rtl/clb_top_frames.sv",
    "rtl/clb_switch.sv",
    "rtl/clb_fabric.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "fab_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "fab_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "clb_fabric_tb",
    "files": [
      "tb/clb_tile_model.sv",
      "tb/clb_fabric_model.sv",
      "tb/clb_fabric_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=apb +seed=1",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=resets +seed=3",
      "+test=modes +seed=1",
      "+test=streams +seed=1",
      "+test=streams +seed=2",
      "+test=switches +seed=1",
      "+test=engine +seed=1",
      "+test=logic +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/clb_fabric_model.sv",
  "macros": [
    "clb_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/clb_fabric/config.mk",
    "sdc": [
      "constraints/clb_fabric_func.sdc"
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