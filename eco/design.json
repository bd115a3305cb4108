{
  "top": "karnali_bdm",
  "files": [
    "build/release_2_3/rtl/acs_unit.v",
    "build/release_2_3/rtl/branch_metric.v",
    "build/release_2_3/rtl/burst_buffer.v",
    "build/release_2_3/rtl/carrier_loop.v",
    "build/release_2_3/rtl/carry_save_adder.v",
    "build/release_2_3/rtl/clock_gate.v",
    "build/release_2_3/rtl/coefficient_products.v",
    "build/release_2_3/rtl/cordic_vectoring.v",
    "build/release_2_3/rtl/correlator_bank.v",
    "build/release_2_3/rtl/correlator_bin.v",
    "build/release_2_3/rtl/counter_15.v",
    "build/release_2_3/rtl/counter_7.v",
    "build/release_2_3/rtl/derotator.v",
    "build/release_2_3/rtl/farrow_channel.v",
    "build/release_2_3/rtl/farrow_interpolator.v",
    "build/release_2_3/rtl/full_adder.v",
    "build/release_2_3/rtl/karnali_bdm.v",
    "build/release_2_3/rtl/llr_combiner.v",
    "build/release_2_3/rtl/llr_output.v",
    "build/release_2_3/rtl/llr_queue.v",
    "build/release_2_3/rtl/ls_estimator.v",
    "build/release_2_3/rtl/ls_weight_table.v",
    "build/release_2_3/rtl/nco.v",
    "build/release_2_3/rtl/peak_search.v",
    "build/release_2_3/rtl/popcount_128.v",
    "build/release_2_3/rtl/register_file.v",
    "build/release_2_3/rtl/register_port.v",
    "build/release_2_3/rtl/reset_sync.v",
    "build/release_2_3/rtl/rotor_table.v",
    "build/release_2_3/rtl/sample_input.v",
    "build/release_2_3/rtl/sample_round.v",
    "build/release_2_3/rtl/sincos_table.v",
    "build/release_2_3/rtl/slot_control.v",
    "build/release_2_3/rtl/sram_512x32.v",
    "build/release_2_3/rtl/sram_64x64.v",
    "build/release_2_3/rtl/sync_correlator.v",
    "build/release_2_3/rtl/sync_phase_table.v",
    "build/release_2_3/rtl/synchronizer.v",
    "build/release_2_3/rtl/timing_loop.v",
    "build/release_2_3/rtl/tracking_angle.v",
    "build/release_2_3/rtl/tracking_loops.v",
    "build/release_2_3/rtl/trellis_detector.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.33,
      "target_ns": 8.33
    },
    {
      "port": "clk_cfg",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "karnali_bdm_tb",
    "files": [
      "tb/cfg_host.sv",
      "tb/sample_source.sv",
      "tb/llr_sink.sv",
      "tb/karnali_bdm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=acquisition",
      "+test=idle",
      "+test=offsets",
      "+test=backpressure +ready=random +seed=1",
      "+test=windows",
      "+test=lengths",
      "+test=margins +ready=random +seed=2",
      "+test=thresholds",
      "+test=resets +mode=core",
      "+test=resets +mode=cfg",
      "+test=resets +mode=sweep"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/karnali.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "power_mw",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
