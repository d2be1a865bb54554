{
  "top": "rxbf_tile",
  "files": [
    "rtl/d16/rxbf_pkg.sv",
    "rtl/rxbf_clock_gate.sv",
    "rtl/area/rxbf_tile_accumulator.sv",
    "rtl/rxbf_tile_delay_lines.sv",
    "rtl/rxbf_tile_filter.sv",
    "rtl/rxbf_tile_interpolator.sv",
    "rtl/rxbf_ring_parser.sv",
    "rtl/rxbf_tile_ring_node.sv",
    "rtl/area/rxbf_tile_tap_select.sv",
    "rtl/lp/rxbf_tracker.sv",
    "rtl/area/rxbf_tile.sv"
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
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rxbf_tile_tb",
    "files": [
      "tb/rxbf_tb_pkg.sv",
      "tb/rxbf_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/d16/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=tile_workload +cases=build/d16/cases",
      "+test=tile_limits +cases=build/d16/cases",
      "+test=tile_ring +cases=build/d16/cases",
      "+test=tile_clamp +cases=build/d16/cases",
      "+test=tile_rounding +cases=build/d16/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/d16/src/model/rxbf_model",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "grades/d16.mk",
    "sdc": [
      "constraints/rxbf_tile_lp.func.sdc"
    ]
  },
  "goal": {
    "figure": "power_mw",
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
