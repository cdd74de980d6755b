source $::env(FLOORPLAN_NUMBERS)

proc bus {name} {
  set ports [get_ports -quiet ${name}\[*\]]
  set bits [lmap port $ports {
    regexp {\[([0-9]+)\]$} [get_name $port] -> bit
    list $bit [get_name $port]
  }]
  lmap entry [lsort -integer -index 0 $bits] { lindex $entry 1 }
}

# pins at the middle of an edge, six tracks apart
proc middle {edge pins} {
  set middle $::floorplan(middle_x)
  set half [expr {[llength $pins] * 0.288 / 2}]
  set_io_pin_constraint -region $edge:[expr {$middle - $half}]-[expr {$middle + $half}] -pin_names $pins
}

# keys from the parser below, results to the next stage above, both at mid-length
middle bottom [concat key_valid [bus key_tag] [bus key_data]]
middle top [concat res_valid res_hit [bus res_rule] [bus res_action] [bus res_tag]]

# bus port, core clock, resets and test on the west edge
set west [concat clk_core clk_axi rst_core_n rst_axi_n scan_mode scan_en [bus scan_in] [bus scan_out]]
foreach port [get_ports s_axi_*] {
  lappend west [get_name $port]
}
set_io_pin_constraint -region left:* -pin_names $west

# sensor clock, reset and alarm on the east edge
set_io_pin_constraint -region right:* -pin_names {clk_sensor rst_sensor_n sensor_alarm}
