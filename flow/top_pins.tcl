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

# the two west clocks at the south end of the edge, where their trunks start
set_io_pin_constraint -region left:[expr {$::floorplan(trunk_y) - 1}]-[expr {$::floorplan(trunk_y) + 2}] \
  -pin_names {clk_core clk_axi}

# The bus ports run to the engine at the centre in the north band, so they
# sit at the north end of the west edge. Spread over the whole edge, their
# wires filled the west column on their way to the band.
set bus {}
foreach port [get_ports s_axi_*] {
  lappend bus [get_name $port]
}
set bus_span [expr {[llength $bus] * 0.192}]
set_io_pin_constraint -region left:[expr {$::floorplan(die_height) - $bus_span - 2}]-$::floorplan(die_height) \
  -pin_names $bus

# resets and test at the south end, by the reset synchronizers and chains
set test [concat rst_core_n rst_axi_n scan_mode scan_en [bus scan_in] [bus scan_out]]
set test_span [expr {[llength $test] * 0.192}]
set_io_pin_constraint -region left:[expr {$::floorplan(trunk_y) + 3}]-[expr {$::floorplan(trunk_y) + 3 + $test_span}] \
  -pin_names $test

# sensor clock, reset and alarm on the east edge
set_io_pin_constraint -region right:* -pin_names {clk_sensor rst_sensor_n sensor_alarm}
