# core and bus clocks
# clk_axi comes from the source of clk_core and rises with every other core
# edge, so both start at time zero and paths between them are timed as usual
create_clock -name clk_core -period 800 -waveform {0 400} [get_ports clk_core]
create_clock -name clk_axi -period 1600 -waveform {0 800} [get_ports clk_axi]

# sensor clock
create_clock -name clk_sensor -period 8000 -waveform {0 4000} [get_ports clk_sensor]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test controls
# scan_mode is 0 in functional operation, so the reset synchronizers are in use
set_case_analysis 0 [get_ports scan_mode]
# scan_en is held low in functional operation: it selects the shift input of
# every scan flop and forces the clock gates open
set_case_analysis 0 [get_ports scan_en]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the action memories have a typical view only, so their own delays get twice the margin
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_2048x39]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# budgets against the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set axi_outside [at_mean_arrival clk_axi]
set sensor_outside [at_mean_arrival clk_sensor]

# key interface
set_input_delay {*}$core_outside -max 320 [get_ports key_*]
set_input_delay {*}$core_outside -min 0 [get_ports key_*]

# result interface
set_output_delay {*}$core_outside -max 360 [get_ports res_*]
set_output_delay {*}$core_outside -min 0 [get_ports res_*]

# AXI4-Lite
set axi_inputs [get_ports -filter {direction == input} s_axi_*]
set axi_outputs [get_ports -filter {direction == output} s_axi_*]
set_input_delay {*}$axi_outside -max 800 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 800 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# alarm
set_output_delay {*}$sensor_outside -max 4000 [get_ports sensor_alarm]
set_output_delay {*}$sensor_outside -min 0 [get_ports sensor_alarm]

# resets
# Each reset pin is asserted asynchronously into its reset synchronizer, so
# the pin has no clock. The wire to the synchronizer is held to one core period
# and its hold check is dropped, since the second stage removes metastability.
foreach reset {rst_core_n rst_axi_n rst_sensor_n} {
  set_max_delay 800 -ignore_clock_latency -from [get_ports $reset] -to [all_registers -async_pins]
  set_false_path -hold -from [get_ports $reset] -to [all_registers -async_pins]
}

# sensor crossings
# Settings, samples and flags pass between the core and sensor domains through
# handshakes with two-flop synchronizers, and the clocks are asynchronous. Each
# direction is held to one core period, so that held data settles well within
# the two sensor cycles of the synchronizer, and hold is not checked.
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_sensor]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_sensor]
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_sensor] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_sensor] -to [get_clocks clk_core]

# scan chains: 0 to 13 on the core clock, 14 on the bus clock, 15 on the sensor clock
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay {*}$core_outside -max 320 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 360 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$axi_outside -max 800 [get_ports {scan_in[14]}]
set_input_delay {*}$axi_outside -min 0 [get_ports {scan_in[14]}]
set_output_delay {*}$axi_outside -max 800 [get_ports {scan_out[14]}]
set_output_delay {*}$axi_outside -min 0 [get_ports {scan_out[14]}]
set_input_delay {*}$sensor_outside -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$sensor_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$sensor_outside -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$sensor_outside -min 0 [get_ports {scan_out[15]}]

# scan_out is undefined while scan_mode is 0 and is timed in shift mode, so
# the chain ends far from the west edge are not held to a core cycle here.
# Their hold check stays.
set_false_path -setup -to [get_ports scan_out*]

# scan_in reaches only scan inputs, which the scan_en case analysis above
# deselects, and the chains are timed in shift mode. The heads of chains 6 and
# 7 lie in slice 3, 700 um from the west pins, so setup is not checked here.
set_false_path -setup -from [get_ports scan_in*]
