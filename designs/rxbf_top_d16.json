{
  "top": "rxbf_top",
  "files": [
    "rtl/d16/rxbf_pkg.sv",
    "rtl/rxbf_clock_gate.sv",
    "rtl/rxbf_reset_sync.sv",
    "rtl/rxbf_sync.sv",
    "rtl/area/rxbf_tile_accumulator.sv",
    "rtl/rxbf_tile_delay_lines.sv",
    "rtl/rxbf_tile_filter.sv",
    "rtl/rxbf_tile_interpolator.sv",
    "rtl/rxbf_ring_parser.sv",
    "rtl/rxbf_tile_ring_node.sv",
    "rtl/area/rxbf_tile_tap_select.sv",
    "rtl/lp/rxbf_tracker.sv",
    "rtl/area/rxbf_tile.sv",
    "rtl/rxbf_top_bridge.sv",
    "rtl/rxbf_top_column.sv",
    "rtl/rxbf_top_gather.sv",
    "rtl/rxbf_top_gray_counter.sv",
    "rtl/rxbf_top_sequencer.sv",
    "rtl/rxbf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8928,
      "target_ns": 0.8928
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxbf_top_tb",
    "files": [
      "tb/rxbf_tb_pkg.sv",
      "tb/rxbf_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/d16/cases"
    ],
    "seconds": 60,
    "plusargs": [
      "+test=core_reset +cases=build/d16/cases",
      "+test=ring_reset +cases=build/d16/cases",
      "+test=back_to_back +cases=build/d16/cases",
      "+test=control +cases=build/d16/cases",
      "+test=swap_armed_low +cases=build/d16/cases",
      "+test=limits +cases=build/d16/cases",
      "+test=steep +cases=build/d16/cases",
      "+test=idle_swap +cases=build/d16/cases",
      "+test=arm_race +cases=build/d16/cases",
      "+test=dropped +cases=build/d16/cases",
      "+test=workload +cases=build/d16/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/d16/src/model/rxbf_model",
  "macros": [
    "rxbf_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "grades/d16.mk",
    "sdc": [
      "constraints/rxbf_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beam_sums_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "B. G. Tomov, Compact beamforming in medical ultrasound scanners, PhD thesis, Technical University of Denmark, 2003",
      "C. Dusa, S. Kalalii, P. Rajalakshmi, O. Rao, Integrated 16-channel transmit and receive beamforming ASIC for ultrasound imaging"
    ]
  }
}
