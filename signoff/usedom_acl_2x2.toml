include = "signoff/usedom_acl_2x2.limits.toml"
design = "designs/usedom_acl_2x2.json"
patience = 3
related_clocks = [["clk_core", "clk_axi"]]

# The derivative places the strip's netlist of module usedom_acl, from the
# same RTL and constraints, in its own outline.
[files]
synth = "build/usedom_acl/synth/synth.v"
def = "build/usedom_acl_2x2/final/final.def"
gds = "build/usedom_acl_2x2/final/final.gds"

# Release 2.2.1 adds hold buffers to the release 2.2 layout, rebuilt from
# committed files, by a routed ECO: no cell of the start moves or goes, the
# clock tree stays, and the logic differs only by buffers. Its ports and their order along each edge stay
# the strip's.
[frozen]
start = "build/release_2_2/usedom_acl_2x2/final/final.def"
keep = ["logic", "placement", "clock_tree", "pins", "pin_order", "outline"]

# release 2.0 target on the workload at 0.8 ns
[[goal]]
figure = "power_mw"
max = 390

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
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "responses are OKAY or SLVERR, whose low bit is 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are word addressed and address bits 1:0 are ignored"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_core.u_stage1", "u_reset_core.u_stage2"]
modes = ["func"]
reason = "asserted asynchronously into the core reset synchronizer, released through its stages"

[[crossing]]
scheme = "reset"
from = ["rst_axi_n"]
to = ["u_reset_axi.u_stage1", "u_reset_axi.u_stage2"]
modes = ["func"]
reason = "asserted asynchronously into the AXI reset synchronizer, released through its stages"

[[crossing]]
scheme = "reset"
from = ["rst_sensor_n"]
to = ["u_reset_sensor.u_stage1", "u_reset_sensor.u_stage2"]
modes = ["func"]
reason = "asserted asynchronously into the sensor reset synchronizer, released through its stages"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_axi_n", "rst_sensor_n"]
modes = ["shift"]
reason = "in shift mode scan_mode bypasses the reset synchronizers and each domain reset follows its pin, which the tester holds still while it shifts"

[[crossing]]
scheme = "synchroniser"
from = ["u_sensor_core.sample_ack", "u_sensor_core.settings_request", "u_sensor_side.alarm", "u_sensor_side.loaded", "u_sensor_side.sample_request", "u_sensor_side.settings_ack", "u_sensor_side.up"]
reason = "request and acknowledge of the two four-phase handshakes, the alarm, the loaded flag and the sensor domain's out-of-reset flag, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_sensor_core.held_enable", "u_sensor_core.held_trim", "u_sensor_core.held_select", "u_sensor_core.held_set", "u_sensor_core.held_clear", "u_sensor_side.sample_temp", "u_sensor_side.sample_volt"]
reason = "settings and samples are held still while their request is up and are taken on the synchronized request"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan_in reaches only scan inputs, which scan_en deselects in functional mode"

[[crossing]]
scheme = "synchroniser"
from = ["u_sensor_side.tick_n"]
reason = "the sensor clock's toggle, counted in the core domain after a core reset, through a two-flop synchronizer"

[[extra_bench]]
top = "usedom_acl_grade_tb"
files = ["tb/acl_model_pkg.sv", "tb/usedom_acl_grade_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=decode", "+test=winner", "+test=slots"]
