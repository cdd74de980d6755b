source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# fillers give way to the repair and come back after it
remove_fillers

# Sign-off's extraction read a clock gate's enable at the top 16 ps later
# than this one, and flat timing of both levels counts the result ports from
# a mean arrival about 60 ps earlier than the top's own run, so setup is
# repaired to 70 ps.
repair_routed_timing -setup_margin 70 -hold_margin 5 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -design_args [list -slew_margin $::env(SLEW_MARGIN)]
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
report_tns
write_db $::env(RESULTS_DIR)/5_4_eco.odb
