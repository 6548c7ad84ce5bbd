{
  "top": "marsala_xbar",
  "files": [
    "rtl/marsala_xbar.sv",
    "rtl/xbar_clock_gate.sv",
    "rtl/xbar_clock_mux.sv",
    "rtl/xbar_ingress_slice.sv",
    "rtl/xbar_mgmt.sv",
    "rtl/xbar_mux_group.sv",
    "rtl/xbar_output_unit.sv",
    "rtl/xbar_reset_sync.sv",
    "rtl/xbar_sched.sv",
    "rtl/xbar_sram_64x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
  "bench": {
    "top": "marsala_xbar_tb",
    "files": [
      "tb/marsala_xbar_spec_pkg.sv",
      "tb/xbar_reference.sv",
      "tb/marsala_xbar_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload +seed=1 +verilator+rand+reset+2 +verilator+seed+1",
      "+test=hotspot +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=backpressure +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=registers +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
      "+test=errors +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=disable +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=reset +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=fairness +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=testmode +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=claims +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
      "+test=search +seed=11 +verilator+rand+reset+2 +verilator+seed+11"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/xbar_reference.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
