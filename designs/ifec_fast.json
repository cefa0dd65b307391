{
  "top": "ifec_fast",
  "files": [
    "rtl/ifec_clock_gate.sv",
    "rtl/ifec_reset_seen.sv",
    "rtl/ifec_sram_64x256.sv",
    "rtl/ifec_permutation.sv",
    "rtl/ifec_acs_unit.sv",
    "rtl/ifec_acs_array.sv",
    "rtl/ifec_branch_metric.sv",
    "rtl/ifec_input_buffer.sv",
    "rtl/ifec_metric_store.sv",
    "rtl/ifec_combine.sv",
    "rtl/ifec_output_buffer.sv",
    "rtl/ifec_regs.sv",
    "rtl/ifec_control.sv",
    "rtl/ifec.sv",
    "rtl/ifec_fast.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0541,
      "target_ns": 1.0541
    },
    {
      "port": "aclk",
      "period_ns": 2.1082,
      "target_ns": 2.1082
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ifec_tb",
    "files": [
      "tb/ifec_ref_model.sv",
      "tb/ifec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/decode_vectors.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1 +period_ns=1.0541",
      "+test=noise +seed=2 +period_ns=1.0541",
      "+test=noise +seed=3 +period_ns=1.0541",
      "+test=directed +seed=4 +period_ns=1.0541",
      "+test=contract +seed=5 +period_ns=1.0541",
      "+test=control +seed=6 +period_ns=1.0541",
      "+test=core_reset +seed=7 +period_ns=1.0541",
      "+test=register_reset +seed=8 +period_ns=1.0541",
      "+test=axi +seed=9 +period_ns=1.0541",
      "+test=stress +seed=10 +period_ns=1.0541",
      "+test=stress +seed=11 +period_ns=1.0541",
      "+test=contract +seed=12 +period_ns=1.0541"
    ],
    "defines": {
      "IFEC_ACS_UNITS": "32",
      "IFEC_DUT": "ifec_fast"
    }
  },
  "spec": "doc/specification.rst",
  "model": "model/ifec_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ifec_fast/config.tcl",
    "sdc": [
      "constraints/ifec_fast_func.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
