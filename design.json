{
  "top": "karnali_bdm",
  "files": [
    "rtl/acs_unit.v",
    "rtl/branch_metric.v",
    "rtl/burst_buffer.v",
    "rtl/carrier_loop.v",
    "rtl/carry_save_adder.v",
    "rtl/clock_gate.v",
    "rtl/coefficient_products.v",
    "rtl/cordic_vectoring.v",
    "rtl/correlator_bank.v",
    "rtl/correlator_bin.v",
    "rtl/counter_15.v",
    "rtl/counter_7.v",
    "rtl/derotator.v",
    "rtl/farrow_channel.v",
    "rtl/farrow_interpolator.v",
    "rtl/full_adder.v",
    "rtl/karnali_bdm.v",
    "rtl/llr_combiner.v",
    "rtl/llr_output.v",
    "rtl/llr_queue.v",
    "rtl/ls_estimator.v",
    "rtl/ls_weight_table.v",
    "rtl/mbist_check.v",
    "rtl/mbist_decoder.v",
    "rtl/mbist_sequencer.v",
    "rtl/mbist_status.v",
    "rtl/memory_bist.v",
    "rtl/nco.v",
    "rtl/peak_search.v",
    "rtl/popcount_128.v",
    "rtl/register_file.v",
    "rtl/register_port.v",
    "rtl/reset_sync.v",
    "rtl/rotor_table.v",
    "rtl/sample_input.v",
    "rtl/sample_round.v",
    "rtl/sincos_table.v",
    "rtl/slot_control.v",
    "rtl/sram_512x32.v",
    "rtl/sram_64x64.v",
    "rtl/sync_correlator.v",
    "rtl/sync_phase_table.v",
    "rtl/synchronizer.v",
    "rtl/timing_loop.v",
    "rtl/tracking_angle.v",
    "rtl/tracking_loops.v",
    "rtl/trellis_detector.v"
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
