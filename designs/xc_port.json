{
  "top": "xc_port",
  "files": [
    "rtl/xc_pkg.sv",
    "rtl/xc_classifier.sv",
    "rtl/xc_clock_gate.sv",
    "rtl/xc_egress_adapt.sv",
    "rtl/xc_egress_write.sv",
    "rtl/xc_inbound.sv",
    "rtl/xc_ingress.sv",
    "rtl/xc_output_fifo.sv",
    "rtl/xc_port.sv",
    "rtl/xc_port_config.sv",
    "rtl/xc_port_timer.sv",
    "rtl/xc_sram.sv",
    "rtl/xc_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.914,
      "target_ns": 0.914
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "xc_top_tb",
    "files": [
      "rtl/xc_assigner.sv",
      "rtl/xc_plane.sv",
      "rtl/xc_reg_core.sv",
      "rtl/xc_reg_front.sv",
      "rtl/xc_reg_port.sv",
      "rtl/xc_round_timer.sv",
      "rtl/xc_top.sv",
      "tb/macros/fakeregfile_64x64.sv",
      "tb/macros/ICGx1_ASAP7_75t_R.sv",
      "tb/xc_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rates",
      "+test=fault",
      "+test=inbound",
      "+test=connect",
      "+test=reset_core",
      "+test=reset_transfer",
      "+test=reset_random +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_access",
      "+test=assign",
      "+test=tables",
      "+test=adapt_span"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_port0"
  },
  "spec": "doc/specification.rst",
  "model": "model/xc_port_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/xc_port/config.mk",
    "sdc": [
      "constraints/xc_port.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_blocks_per_cycle",
    "claimed": 8.57
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}