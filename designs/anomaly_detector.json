{
  "top": "anomaly_detector",
  "files": [
    "rtl/anomaly_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/sram_regfile_128x64.sv",
    "rtl/sram_256x64.sv",
    "rtl/counter_buffer.sv",
    "rtl/counter_store.sv",
    "rtl/sweep_scale.sv",
    "rtl/sweep_square.sv",
    "rtl/sweep_fold.sv",
    "rtl/sweep_baseline.sv",
    "rtl/sweep_sequencer.sv",
    "rtl/sweep_record.sv",
    "rtl/slice_control.sv",
    "rtl/slice_lookup.sv",
    "rtl/anomaly_slice.sv",
    "rtl/top_reset.sv",
    "rtl/top_window.sv",
    "rtl/top_key_table.sv",
    "rtl/top_ingress.sv",
    "rtl/top_dispatch.sv",
    "rtl/top_log.sv",
    "rtl/top_host_fabric.sv",
    "rtl/top_host_core.sv",
    "rtl/top_command.sv",
    "rtl/anomaly_detector.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "anomaly_detector_tb",
    "files": [
      "tb/anomaly_tb_pkg.sv",
      "tb/ahb_checker.sv",
      "tb/anomaly_detector_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=marks",
      "+test=shift10",
      "+test=placement",
      "+test=reset_traffic",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_handshake",
      "+test=reset_handshake +fabric_phase_ns=1.1 +seed=3",
      "+test=flood",
      "+test=keywrite",
      "+test=slots",
      "+test=log"
    ]
  },
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "anomaly_slice"
  ],
  "flow": {
    "config": "flow/pnr.mk",
    "sdc": [
      "constraints/anomaly_detector.sdc"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/detector.py",
  "platform": "asap7",
  "goal": {
    "figure": "descriptors_per_cycle",
    "claimed": 1.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
