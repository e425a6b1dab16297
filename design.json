{
  "top": "maltase_rect",
  "files": [
    "rtl/rect_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/grid_store.sv",
    "rtl/jtag_tap.sv",
    "rtl/line_buffer.sv",
    "rtl/mbist.sv",
    "rtl/mbist_compare.sv",
    "rtl/output_aligner.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_node.sv",
    "rtl/spline_horizontal.sv",
    "rtl/spline_unit.sv",
    "rtl/spline_vertical.sv",
    "rtl/sram_1p_512x32.sv",
    "rtl/sram_2p_1024x32.sv",
    "rtl/sync_cell.sv",
    "rtl/tap_address.sv",
    "rtl/tap_filter.sv",
    "rtl/sensor_input.sv",
    "rtl/issue_control.sv",
    "rtl/maltase_rect.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.434,
      "target_ns": 9.434
    },
    {
      "port": "ring_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "tck",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "maltase_rect_tb",
    "files": [
      "tb/rect_model_pkg.sv",
      "tb/tb_drivers.sv",
      "tb/maltase_rect_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=clamp",
      "+test=edges",
      "+test=ring",
      "+test=bist",
      "+test=height",
      "+test=pairing",
      "+test=overrun",
      "+test=resets +seed=3",
      "+test=grid_update",
      "+test=frames"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rect_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/maltase_rect/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
