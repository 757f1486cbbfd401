{
  "top": "ganga_eq",
  "files": [
    "build/ring_hold/rtl/clock_gate.sv",
    "build/ring_hold/rtl/derot_nco.sv",
    "build/ring_hold/rtl/derot_phase_queue.sv",
    "build/ring_hold/rtl/derot_queue.sv",
    "build/ring_hold/rtl/derot_sincos.sv",
    "build/ring_hold/rtl/derot_rotator.sv",
    "build/ring_hold/rtl/derot_unit.sv",
    "build/ring_hold/rtl/lane_branch.sv",
    "build/ring_hold/rtl/lane_hist_port.sv",
    "build/ring_hold/rtl/lane_mac.sv",
    "build/ring_hold/rtl/lane_scheduler.sv",
    "build/ring_hold/rtl/lane_tap_port.sv",
    "build/ring_hold/rtl/lane_pool.sv",
    "build/ring_hold/rtl/mbist_compare.sv",
    "build/ring_hold/rtl/mbist_controller.sv",
    "build/ring_hold/rtl/mrc_mult.sv",
    "build/ring_hold/rtl/mrc_sat.sv",
    "build/ring_hold/rtl/mrc_branch.sv",
    "build/ring_hold/rtl/mrc_slicer.sv",
    "build/ring_hold/rtl/mrc_train.sv",
    "build/ring_hold/rtl/mrc_combiner.sv",
    "build/ring_hold/rtl/reset_sync.sv",
    "build/ring_hold/rtl/sync_2ff.sv",
    "build/ring_hold/rtl/ring_node.sv",
    "build/ring_hold/rtl/ring_regfile.sv",
    "build/ring_hold/rtl/seq_cache.sv",
    "build/ring_hold/rtl/seq_control.sv",
    "build/ring_hold/rtl/seq_input.sv",
    "build/ring_hold/rtl/sram_1p_256x16.sv",
    "build/ring_hold/rtl/sram_2p_256x32.sv",
    "build/ring_hold/rtl/sym_fifo.sv",
    "build/ring_hold/rtl/tap_controller.sv",
    "build/ring_hold/rtl/test_clock_mux.sv",
    "build/ring_hold/rtl/ganga_eq.sv"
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
      "+test=grade_rev2_lanes6",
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
