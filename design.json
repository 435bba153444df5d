{
  "top": "lva",
  "files": [
    "rtl/assigner.sv",
    "rtl/clock_gate.sv",
    "rtl/cluster_divider.sv",
    "rtl/clusterer.sv",
    "rtl/east_queue.sv",
    "rtl/handshake_receiver.sv",
    "rtl/handshake_sender.sv",
    "rtl/interpolator.sv",
    "rtl/line_buffer.sv",
    "rtl/luma_writer.sv",
    "rtl/matcher.sv",
    "rtl/occlusion.sv",
    "rtl/read_scheduler.sv",
    "rtl/register_port.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sad_tree.sv",
    "rtl/sram_256x16.sv",
    "rtl/sram_256x48.sv",
    "rtl/sram_512x32.sv",
    "rtl/strip_queue.sv",
    "rtl/synchronizer.sv",
    "rtl/window_array.sv",
    "rtl/window_loader.sv",
    "rtl/lva.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "cfg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lva_tb",
    "files": [
      "tb/lva_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "tests/mode_cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1 +then_cases=tests/mode_cases +then=random_mode1,random_mode2,random_mode3",
      "+test=extremes +then=short_strips,strip_registers,diagonal",
      "+test=seam +then_cases=tests/mode_cases +then=mode_switch,mode_switch_back +then_reset_core=reset_mode_first,reset_mode_second",
      "+test=row_transition +then_cases=tests/mode_cases +then=row_transition_mode1,row_transition_mode2,row_transition_mode3,workload_mode1,workload_mode2,workload_mode3",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=regport",
      "+test=depth_map +then_cases=tests/mode_cases +then=depth_map_mode1,depth_map_mode2,depth_map_mode3",
      "+test=sparse_edge",
      "+test=seam_restart",
      "+test=reset_core +case=seam +reset_strip=3 +second_case=seam_restart"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lva_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func-144.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
