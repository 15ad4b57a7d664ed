{
  "top": "bluetail_prach",
  "files": [
    "rtl/sram_2p_512x32.v",
    "rtl/sram_1p_512x64.v",
    "rtl/clock_gate.v",
    "rtl/step_decoder.v",
    "rtl/lane_deserializer.v",
    "rtl/complex_multiplier.v",
    "rtl/idft_engine.v",
    "rtl/correlator.v",
    "rtl/coherent_accumulator.v",
    "rtl/prach_antenna.v",
    "rtl/synchronizer.v",
    "rtl/reset_synchronizer.v",
    "rtl/sample_link_phy.v",
    "rtl/ahb_slave.v",
    "rtl/register_file.v",
    "rtl/phy_control.v",
    "rtl/lane_aligner.v",
    "rtl/slot_sequencer.v",
    "rtl/cordic_rotator.v",
    "rtl/root_inverse.v",
    "rtl/coefficient_generator.v",
    "rtl/drift_estimator.v",
    "rtl/group_control.v",
    "rtl/power_accumulator.v",
    "rtl/peak_detector.v",
    "rtl/report_port.v",
    "rtl/band_stage.v",
    "rtl/partition_stage.v",
    "rtl/result_adder.v",
    "rtl/bluetail_prach.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bluetail_prach_tb",
    "files": [
      "tb/bluetail_prach_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=core_reset,short_resets",
      "+test=ahb_reset",
      "+test=lanes,clamps,clamp_arrival,clamp_butterfly,clamp_dump_parts",
      "+test=backpressure,stalled_search,steady",
      "+test=unsteady",
      "+test=saturate",
      "+test=registers",
      "+test=long",
      "+test=abandon",
      "+test=test_mode"
    ]
  },
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "sample_link_phy",
    "prach_antenna"
  ],
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/bluetail_prach.func.sdc"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/bluetail_model.py",
  "platform": "ihp-sg13g2",
  "goal": {
    "figure": "bench_repetition_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
