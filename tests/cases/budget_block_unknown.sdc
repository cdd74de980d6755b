create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set requests [get_ports {req_valid req_data* req_spare}]
set_input_delay -clock clk -max 350 $requests
set_input_delay -clock clk -min 0 $requests
set_output_delay -clock clk -max 500 [get_ports rsp_hit]
set_output_delay -clock clk -min 0 [get_ports rsp_hit]
