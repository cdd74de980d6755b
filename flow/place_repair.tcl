# Setup is repaired on the placed wires before the placement is judged, so
# that the key and reset nets that fan out across a level are buffered for
# timing and not for slew alone. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup

# Setup repair can hang a gate straight on an input port's net, and every
# switching port needs a buffer between it and its logic, so such a port
# gets one back, at its pin. Clock ports are left to the tree.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set block [ord::get_db_block]
set port_buffers 0
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set loads {}
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
    if {![string match BUF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend loads $pin
    }
  }
  if {![llength $loads]} {
    continue
  }
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  set microns [$block getDbUnitsPerMicron]
  set location [list [expr {[$box xCenter] / double($microns)}] [expr {[$box yCenter] / double($microns)}]]
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -load_pins $loads -location $location \
    -buffer_name port_buffer -net_name port_buffer_net
  utl::report "port buffer: $name, [llength $loads] loads"
  incr port_buffers
}
utl::report "port buffers added: $port_buffers"
