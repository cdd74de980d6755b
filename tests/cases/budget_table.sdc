create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
source [file join [file dirname [info script]] budget_table_budgets.tcl]
apply_slice_budgets func {-clock clk}
