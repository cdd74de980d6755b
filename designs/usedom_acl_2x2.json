{
  "top": "usedom_acl",
  "files": [
    "rtl/acl_pkg.sv",
    "rtl/acl_action_store.sv",
    "rtl/acl_axi_engine.sv",
    "rtl/acl_clock_gate.sv",
    "rtl/acl_group_extract.sv",
    "rtl/acl_key_broadcast.sv",
    "rtl/acl_regfile.sv",
    "rtl/acl_reset_sync.sv",
    "rtl/acl_resolve.sv",
    "rtl/acl_result_return.sv",
    "rtl/acl_secded_decode.sv",
    "rtl/acl_secded_encode.sv",
    "rtl/acl_sensor_core.sv",
    "rtl/acl_sensor_side.sv",
    "rtl/acl_slice.sv",
    "rtl/acl_slice_match.sv",
    "rtl/acl_slice_priority.sv",
    "rtl/acl_slice_rule.sv",
    "rtl/acl_sram_2048x39.sv",
    "rtl/acl_sram_64x256.sv",
    "rtl/acl_sync.sv",
    "rtl/acl_tag_line.sv",
    "rtl/acl_write_sequencer.sv",
    "rtl/usedom_acl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "clk_axi",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "clk_sensor",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_sensor_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "usedom_acl_tb",
    "files": [
      "tb/acl_model_pkg.sv",
      "tb/usedom_acl_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lookup",
      "+test=loads +seed=1",
      "+test=loads +seed=2",
      "+test=ecc",
      "+test=enable",
      "+test=sensor",
      "+test=sensor_reset",
      "+test=resets",
      "+test=random_reset",
      "+test=group_off",
      "+test=alarm_seen"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/acl_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_2048x39",
    "tvsensor",
    "acl_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/usedom_acl_2x2/config.mk",
    "sdc": [
      "constraints/usedom_acl_func.sdc"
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
