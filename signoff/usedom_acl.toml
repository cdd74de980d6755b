include = "signoff/usedom_acl.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/usedom_acl/synth/synth.v"
def = "build/usedom_acl/final/final.def"
gds = "build/usedom_acl/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/usedom_acl_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/usedom_acl_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.sv"]

[[macro]]
name = "tvsensor"
lef = "views/tvsensor.lef"
lib = { slow = "views/tvsensor_slow.lib", typical = "views/tvsensor_typ.lib", fast = "views/tvsensor_fast.lib" }
model = ["tb/tvsensor_env_pkg.sv", "tb/tvsensor_model.sv"]

[[macro]]
name = "acl_slice"
lef = "build/acl_slice/views/acl_slice.lef"
gds = "build/acl_slice/final/final.gds"
lib = { slow = "build/acl_slice/views/acl_slice_slow.lib", typical = "build/acl_slice/views/acl_slice_typ.lib", fast = "build/acl_slice/views/acl_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched by location after global placement"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
