source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source $::env(VIEW_SOURCE)
read_db $::env(RESULTS_DIR)/$source.odb

# write_timing_model counts the driving cell of the clock port into every
# arc, so the view is written from the constraints without set_driving_cell
set corner $::env(CORNERS)
set out $::env(ABSTRACT_DIR)
set routed [expr {$source eq "6_final"}]
set constraints_file $out/$::env(DESIGN_NAME)_$corner.sdc
set input [open $::env(CHECK_SDC_FILE)]
set output [open $constraints_file w]
if {$routed} {
  puts $output "set ::clock_tree_built 1"
}
foreach line [split [read $input] \n] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $output $line
  }
}
close $input
close $output
foreach table [glob -nocomplain -directory [file dirname $::env(CHECK_SDC_FILE)] $::env(DESIGN_NAME)_budgets.tcl] {
  file copy -force $table $out
}
read_sdc $constraints_file

# routed views take the extracted wires and the built tree
source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
  set parasitics $::env(VIEW_SPEF)
  if {[info exists ::env(VIEW_SPEF_DIR)] && $::env(VIEW_SPEF_DIR) ne ""} {
    set parasitics $::env(VIEW_SPEF_DIR)/[dict get {slow SS typ TT fast FF} $corner].spef
  }
  read_spef $parasitics
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}
write_timing_model -corner $corner -library_name $::env(DESIGN_NAME)_$corner \
  $out/$::env(DESIGN_NAME)_$corner.lib

# The interior is closed on every layer the slice uses, so the top crosses it
# on M7 alone. A view closed to the edge left the top's router no access to
# any pin (DRT-0073), and shapes grown to merge still shut in five, so the
# shapes within 3 um of the edge are kept as drawn.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_factor 0 -edge_detail 3 $out/$::env(DESIGN_NAME).lef

  # The view lists the wire that leaves each pin as an obstruction, so the
  # top's wires that end on a pin broke the end-of-line keep-out against it
  # (976 markers). That wire is the pin's own metal and joins the pin. The
  # view has none of the level's cuts either, so the cut layers below its top
  # routing layer are closed over the same 3 um band.
  set top_cut [expr {[string range $::env(MAX_ROUTING_LAYER) 1 end] - 1}]
  exec python3 [file join [file dirname [info script]] abstract_pins.py] $out/$::env(DESIGN_NAME).lef 3 $top_cut
}
