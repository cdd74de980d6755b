# the bus clock's match, where a level has one
if {[info exists ::env(CTS_MATCH_TCL)] && $::env(CTS_MATCH_TCL) ne ""} {
  source $::env(CTS_MATCH_TCL)
}

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again before setup and hold are repaired.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
estimate_parasitics -placement

# At the top the port budgets count from a tree about 600 ps deep, whose 5%
# derates alone take some 60 ps off hold at the key and bus inputs, so hold
# repair is allowed more buffers than its default fifth of the cells.
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose

# clock cells off the rail ends past the last via stack
source [file join [file dirname [info script]] rail_ends.tcl]

# arrivals and hold buffers for the run records
source [file join [file dirname [info script]] clock_report.tcl]
