{
  "top": "sea_spike",
  "files": [
    "rtl/sea_spike_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_64x64.sv",
    "rtl/ar_interpolator.sv",
    "rtl/burg_divider.sv",
    "rtl/coefficient_crossing.sv",
    "rtl/complex_lane.sv",
    "rtl/history.sv",
    "rtl/ingress.sv",
    "rtl/ingress_history.sv",
    "rtl/log_code.sv",
    "rtl/output_fifo.sv",
    "rtl/refilter.sv",
    "rtl/register_ring.sv",
    "rtl/ring_node.sv",
    "rtl/slot_sequencer.sv",
    "rtl/snapshot_crossing.sv",
    "rtl/spectral_figures.sv",
    "rtl/spectrum.sv",
    "rtl/spike_test.sv",
    "rtl/west_port.sv",
    "rtl/sea_spike.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "ring_clk",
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
    }
  ],
  "bench": {
    "top": "sea_spike_tb",
    "files": [
      "tb/sea_spike_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/release_2_1"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload",
      "+case=backpressure",
      "+case=clk_reset",
      "+case=large_offset",
      "+case=overrun",
      "+case=ring_access",
      "+case=ring_reset",
      "+case=short_sweep",
      "+case=spikes",
      "+case=statistics_follow",
      "+case=window_change",
      "+case=power_range"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sea_spike_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/sea_spike.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_cell",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}