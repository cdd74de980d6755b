include = "signoff/acl_slice.limits.toml"
design = "designs/acl_slice.json"

[files]
synth = "build/acl_slice/synth/synth.v"
def = "build/acl_slice/final/final.def"
gds = "build/acl_slice/final/final.gds"

# release 2.0 is built anew from RTL and keeps release 1.3's outline and ports
[frozen]
start = "build/release_1_3/build/acl_slice/final/final.def"
keep = ["ports", "outline"]

# release 2.0 target on the workload at 0.8 ns
[[goal]]
figure = "power_mw"
max = 90

[[mode]]
name = "func"
sdc = ["constraints/acl_slice_budgets.tcl", "constraints/acl_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acl_slice_budgets.tcl", "constraints/acl_slice_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched by location after global placement"

[[macro]]
name = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.sv"]

[[macro]]
name = "tvsensor"
lef = "views/tvsensor.lef"
lib = { slow = "views/tvsensor_slow.lib", typical = "views/tvsensor_typ.lib", fast = "views/tvsensor_fast.lib" }
model = ["tb/tvsensor_env_pkg.sv", "tb/tvsensor_model.sv"]

# The minimum input delays are the earliest arrivals that flat timing
# measures at FF less 30 ps, so they are positive (Slice port budgets).
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.12, 0.35]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.12, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[extra_bench]]
top = "usedom_acl_tb"
files = ["rtl/acl_action_store.sv", "rtl/acl_axi_engine.sv", "rtl/acl_group_extract.sv", "rtl/acl_key_broadcast.sv", "rtl/acl_regfile.sv", "rtl/acl_reset_sync.sv", "rtl/acl_resolve.sv", "rtl/acl_result_return.sv", "rtl/acl_secded_decode.sv", "rtl/acl_secded_encode.sv", "rtl/acl_sensor_core.sv", "rtl/acl_sensor_side.sv", "rtl/acl_sram_2048x39.sv", "rtl/acl_sync.sv", "rtl/acl_tag_line.sv", "rtl/acl_write_sequencer.sv", "rtl/usedom_acl.sv", "tb/acl_model_pkg.sv", "tb/usedom_acl_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=lookup", "+test=loads +seed=1", "+test=loads +seed=2", "+test=enable", "+test=random_reset", "+test=group_off"]
