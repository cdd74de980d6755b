set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# M5 and M6 carry supply straps at both levels. The slice's match bits cross
# the memory columns on them, and the top's centre wires run north through
# the sensor column. With a quarter held back as well, global routing
# overflowed there (41 edges in the slice, 5 at the top), all of which the
# detailed router cleared, so these two layers hold back less.
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.1

# At the top, M7 carries only the crossings of the slices and its straps
# (under 3% used), and the last vertical overflow sat in the centre's column
# between the pairs, so M7 holds back less there.
if {$::env(MAX_ROUTING_LAYER) eq "M7"} {
  set_global_routing_layer_adjustment M7 0.1
}
