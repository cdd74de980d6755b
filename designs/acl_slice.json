{
  "top": "acl_slice",
  "files": [
    "rtl/acl_pkg.sv",
    "rtl/acl_slice.sv",
    "rtl/acl_slice_match.sv",
    "rtl/acl_slice_priority.sv",
    "rtl/acl_slice_rule.sv",
    "rtl/acl_sram_64x256.sv",
    "rtl/acl_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "acl_slice_tb",
    "files": [
      "tb/acl_model_pkg.sv",
      "tb/acl_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=loads",
      "+test=lookup",
      "+test=rules",
      "+test=priority",
      "+test=reset",
      "+test=back_to_back",
      "+test=workload +seed=1",
      "+test=workload +seed=2",
      "+test=workload +seed=3",
      "+test=workload +seed=4",
      "+test=group_off"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/acl_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/acl_slice/config.mk",
    "sdc": [
      "constraints/acl_slice_func.sdc"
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
