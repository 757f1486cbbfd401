{
  "top": "ganga_eq",
  "files": [
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/derot_nco.sv",
    "build/eco/rtl/derot_phase_queue.sv",
    "build/eco/rtl/derot_queue.sv",
    "build/eco/rtl/derot_sincos.sv",
    "build/eco/rtl/derot_rotator.sv",
    "build/eco/rtl/derot_unit.sv",
    "build/eco/rtl/lane_branch.sv",
    "build/eco/rtl/lane_hist_port.sv",
    "build/eco/rtl/lane_mac.sv",
    "build/eco/rtl/lane_scheduler.sv",
    "build/eco/rtl/lane_tap_port.sv",
    "build/eco/rtl/lane_pool.sv",
    "build/eco/rtl/mbist_compare.sv",
    "build/eco/rtl/mbist_controller.sv",
    "build/eco/rtl/mrc_mult.sv",
    "build/eco/rtl/mrc_sat.sv",
    "build/eco/rtl/mrc_branch.sv",
    "build/eco/rtl/mrc_slicer.sv",
    "build/eco/rtl/mrc_train.sv",
    "build/eco/rtl/mrc_combiner.sv",
    "build/eco/rtl/reset_sync.sv",
    "build/eco/rtl/sync_2ff.sv",
    "build/eco/rtl/ring_node.sv",
    "build/eco/rtl/ring_regfile.sv",
    "build/eco/rtl/seq_cache.sv",
    "build/eco/rtl/seq_control.sv",
    "build/eco/rtl/seq_input.sv",
    "build/eco/rtl/sram_1p_256x16.sv",
    "build/eco/rtl/sram_2p_256x32.sv",
    "build/eco/rtl/sym_fifo.sv",
    "build/eco/rtl/tap_controller.sv",
    "build/eco/rtl/test_clock_mux.sv",
    "build/eco/rtl/ganga_eq.sv"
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
