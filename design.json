{
  "top": "fulnek_txcal",
  "files": [
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/sync_2ff.v",
    "rtl/bank_ram.v",
    "rtl/store_ram.v",
    "rtl/clock_reset.v",
    "rtl/pattern_capture.v",
    "rtl/sweep_control.v",
    "rtl/correlator.v",
    "rtl/accumulator.v",
    "rtl/deconvolution.v",
    "rtl/normal_equation.v",
    "rtl/solver.v",
    "rtl/calibration_sequencer.v",
    "rtl/control_ring.v",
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
      "period_ns": null,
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
  "bench": null,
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
