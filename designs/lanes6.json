{
  "top": "ganga_eq",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/derot_nco.sv",
    "rtl/derot_phase_queue.sv",
    "rtl/derot_queue.sv",
    "rtl/derot_sincos.sv",
    "rtl/derot_rotator.sv",
    "rtl/derot_unit.sv",
    "rtl/lane_branch.sv",
    "rtl/lane_hist_port.sv",
    "rtl/lane_mac.sv",
    "rtl/lane_scheduler.sv",
    "rtl/lane_tap_port.sv",
    "rtl/lane_pool.sv",
    "rtl/mbist_compare.sv",
    "rtl/mbist_controller.sv",
    "rtl/mrc_mult.sv",
    "rtl/mrc_sat.sv",
    "rtl/mrc_branch.sv",
    "rtl/mrc_slicer.sv",
    "rtl/mrc_train.sv",
    "rtl/mrc_combiner.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/ring_node.sv",
    "rtl/ring_regfile.sv",
    "rtl/seq_cache.sv",
    "rtl/seq_control.sv",
    "rtl/seq_input.sv",
    "rtl/sram_1p_256x16.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sym_fifo.sv",
    "rtl/tap_controller.sv",
    "rtl/test_clock_mux.sv",
    "rtl/ganga_eq.sv"
  ],
  "inc": [],
  "defines": [
    "FUNCTIONAL",
    "GANGA_EQ_LANES=6"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.04,
      "target_ns": 7.04
    },
    {
      "port": "ring_clk",
      "period_ns": 40,
      "target_ns": 40
    },
    {
      "port": "tck",
      "period_ns": 50,
      "target_ns": 50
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
    "top": "ganga_eq_tb",
    "files": [
      "tb/ganga_eq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mbist",
      "+test=doppler",
      "+test=edges",
      "+test=guard",
      "+test=overrun",
      "+test=ring",
      "+test=resets",
      "+test=corners",
      "+test=mbist_fault +fault=soft_b",
      "+test=grade_lanes6",
      "+test=limits_lanes6"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ganga_eq_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "symbol_rate_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
