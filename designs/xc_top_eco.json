{
  "top": "xc_top",
  "files": [
    "build/eco/source/rtl/xc_pkg.sv",
    "build/eco/source/rtl/xc_assigner.sv",
    "build/eco/source/rtl/xc_classifier.sv",
    "build/eco/source/rtl/xc_clock_gate.sv",
    "build/eco/source/rtl/xc_egress_adapt.sv",
    "build/eco/source/rtl/xc_egress_write.sv",
    "build/eco/source/rtl/xc_inbound.sv",
    "build/eco/source/rtl/xc_ingress.sv",
    "build/eco/source/rtl/xc_output_fifo.sv",
    "build/eco/source/rtl/xc_plane.sv",
    "build/eco/source/rtl/xc_port.sv",
    "build/eco/source/rtl/xc_port_config.sv",
    "build/eco/source/rtl/xc_port_timer.sv",
    "build/eco/source/rtl/xc_reg_core.sv",
    "build/eco/source/rtl/xc_reg_front.sv",
    "build/eco/source/rtl/xc_reg_port.sv",
    "build/eco/source/rtl/xc_round_timer.sv",
    "build/eco/source/rtl/xc_sram.sv",
    "build/eco/source/rtl/xc_sync.sv",
    "build/eco/source/rtl/xc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.914,
      "target_ns": 0.914
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "xc_top_tb",
    "files": [
      "build/eco/source/tb/macros/fakeregfile_64x64.sv",
      "build/eco/source/tb/macros/ICGx1_ASAP7_75t_R.sv",
      "build/eco/source/tb/xc_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rates",
      "+test=fault_eco",
      "+test=inbound",
      "+test=connect",
      "+test=reset_core",
      "+test=reset_transfer",
      "+test=reset_random +verilator+rand+reset+2 +verilator+seed+11",
      "+test=assign",
      "+test=tables",
      "+test=fault_sets_eco",
      "+test=fault_plane2_eco"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/xc_model.py",
  "macros": [
    "xc_port",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/xc_top/config.mk",
    "sdc": [
      "constraints/xc_top.func.sdc"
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