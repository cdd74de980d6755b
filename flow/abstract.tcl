source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

# write_timing_model counts the driving cell of the clock port into every
# arc, so the view is written from the constraints without set_driving_cell
set corner $::env(CORNERS)
set out $::env(ABSTRACT_DIR)
set source [open $::env(CHECK_SDC_FILE)]
set constraints [open $out/$::env(DESIGN_NAME)_$corner.sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $constraints $line
  }
}
close $source
close $constraints
read_sdc $out/$::env(DESIGN_NAME)_$corner.sdc

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
write_timing_model -corner $corner -library_name $::env(DESIGN_NAME)_$corner \
  $out/$::env(DESIGN_NAME)_$corner.lib

# the slice blocks every layer it uses, so the top crosses it on M7 alone
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_NAME).lef
}
