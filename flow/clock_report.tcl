# clock arrivals by group, for the run records
proc arrival_summary {label pins} {
  if {![llength $pins]} {
    utl::report "clock $label: no pins"
    return
  }
  set values [lmap pin $pins { get_property $pin arrival_max_rise }]
  set values [lsort -real $values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  set mean [expr {$total / [llength $values]}]
  utl::report [format "clock %s: %d pins, %.1f to %.1f ps, mean %.1f ps" $label [llength $values] \
    [lindex $values 0] [lindex $values end] $mean]
}

foreach clock {clk_core clk_axi clk_sensor} {
  if {![llength [get_clocks -quiet $clock]]} {
    continue
  }
  arrival_summary "$clock registers" [get_pins -quiet -of_objects [all_registers -clock $clock -edge_triggered] \
    -filter "is_clock == 1"]
}

set blocks [get_cells -quiet -filter "ref_name == acl_slice"]
if {[llength $blocks]} {
  arrival_summary "slice pins" [get_pins -of_objects $blocks -filter "name == clk_core"]
  arrival_summary "key registers (T1)" [get_pins -quiet -of_objects \
    [get_fanout -from [get_ports key_*] -endpoints_only -only_cells] -filter "is_clock == 1"]
  arrival_summary "result registers (O1)" [get_pins -quiet -of_objects \
    [get_fanin -to [get_ports res_*] -startpoints_only -only_cells] -filter "is_clock == 1"]
}
set memories [get_cells -quiet -filter "ref_name =~ fakeram7_*"]
if {[llength $memories]} {
  arrival_summary "memories" [get_pins -of_objects $memories -filter "name == clk"]
}

set hold_buffers [llength [get_cells -quiet hold*]]
utl::report "hold buffers: $hold_buffers"
