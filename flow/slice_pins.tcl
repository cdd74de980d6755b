source $::env(FLOORPLAN_NUMBERS)

proc bus {name} {
  set ports [get_ports -quiet ${name}\[*\]]
  set bits [lmap port $ports {
    regexp {\[([0-9]+)\]$} [get_name $port] -> bit
    list $bit [get_name $port]
  }]
  lmap entry [lsort -integer -index 0 $bits] { lindex $entry 1 }
}

# requests enter below the compare channel, where the key and write register
# sit, and spread under the inner halves of the two entry columns. The pins
# are not grouped, because a group must fit between two supply straps.
set requests [concat clk_core rst_core_n req_valid req_write req_half [bus req_macro] [bus req_group] \
  [bus req_data] scan_en [bus scan_in]]
set left [expr {$::floorplan(compare_x_0) - $::floorplan(macro_width) / 2}]
set right [expr {$::floorplan(compare_x_0) + $::floorplan(compare_width_0) + $::floorplan(macro_width) / 2}]
set_io_pin_constraint -region bottom:$left-$right -pin_names $requests

# responses leave above the rule channel, by the priority encoder
set responses [concat rsp_hit [bus rsp_index] [bus scan_out]]
set left [expr {$::floorplan(rule_channel_x) + $::floorplan(halo)}]
set right [expr {$::floorplan(rule_x) - $::floorplan(halo)}]
set_io_pin_constraint -region top:$left-$right -pin_names $responses
