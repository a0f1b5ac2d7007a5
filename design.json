{
  "top": "yumberry_ks",
  "files": [
    "rtl/ks_acc_ingress.sv",
    "rtl/ks_apb_regs.sv",
    "rtl/ks_cdc.sv",
    "rtl/ks_clock_gate.sv",
    "rtl/ks_decomposer.sv",
    "rtl/ks_drain.sv",
    "rtl/ks_extract.sv",
    "rtl/ks_key_fifo.sv",
    "rtl/ks_key_ram.sv",
    "rtl/ks_mac_array.sv",
    "rtl/ks_mac_lane.sv",
    "rtl/ks_mask_bank.sv",
    "rtl/ks_reset_sync.sv",
    "rtl/ks_sequencer.sv",
    "rtl/ks_sync.sv",
    "rtl/yumberry_ks.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "yumberry_ks_tb",
    "files": [
      "tb/ks_ports.sv",
      "model/ks_model_pkg.sv",
      "tb/ks_model_selftest_pkg.sv",
      "tb/ks_bench_pkg.sv",
      "tb/ks_tests_pkg.sv",
      "tb/yumberry_ks_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=idle_started",
      "+test=corners",
      "+test=stalls",
      "+test=core_reset",
      "+test=both_resets",
      "+test=start_sweep",
      "+test=apb_reset",
      "+test=keys",
      "+test=errors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ks_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc",
      "constraints/common.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
