{
  "top": "fulnek_txcal",
  "files": [
    "rtl/accumulator.v",
    "rtl/bank_lane.v",
    "rtl/bank_ram.v",
    "rtl/calibration_sequencer.v",
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/clock_reset.v",
    "rtl/cmac_lane.v",
    "rtl/code_update.v",
    "rtl/control_ring.v",
    "rtl/correlator.v",
    "rtl/deconvolution.v",
    "rtl/jacobian_unit.v",
    "rtl/ldl_engine.v",
    "rtl/ne_tables.v",
    "rtl/normal_equation.v",
    "rtl/pattern_capture.v",
    "rtl/recip_unit.v",
    "rtl/reciprocal.v",
    "rtl/round_shift.v",
    "rtl/solver.v",
    "rtl/store_ram.v",
    "rtl/sweep_control.v",
    "rtl/sync_2ff.v",
    "rtl/twiddle_rom.v",
    "rtl/fulnek_txcal.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_word",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "fulnek_txcal_tb",
    "files": [
      "tb/lane_model.sv",
      "tb/port_monitor.sv",
      "tb/fulnek_txcal_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "plusargs": [
      "+test=workload",
      "+test=common",
      "+test=latency",
      "+test=rows",
      "+test=saturate",
      "+test=core_reset +seed=11",
      "+test=ring_reset +seed=12",
      "+test=both_resets +seed=13",
      "+test=ring",
      "+test=crossing +ring_ns=2 +seed=14",
      "+test=capture"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/txcal_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/fulnek_txcal_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
