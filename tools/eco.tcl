source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# fillers give way to the repair and come back after it
remove_fillers

# This extraction spreads a wire's coupling along it, where sign-off's puts
# it at the far end of each piece, so an end behind a long coupled wire read
# up to 33 ps more setup slack here than at sign-off (Parasitics and port
# reference correlation). Setup is repaired to 40 ps to cover that.
repair_routed_timing -setup_margin 40 -hold_margin 5 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -design_args [list -slew_margin $::env(SLEW_MARGIN)]
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
report_tns
write_db $::env(RESULTS_DIR)/5_4_eco.odb
