# clk_axi is timed against clk_core, but its tree serves two small groups
# and comes out shorter than the core tree across the strip. Its root is
# delayed by cells of the tree's own buffer, as many as the measured gap
# needs: one cell first, to measure what a cell adds, then the rest.
set match_cell BUFx4f_ASAP7_75t_SL

proc top_mean_arrival {clock} {
  set values {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock == 1"] {
    lappend values [get_property $pin arrival_max_rise]
  }
  expr {[tcl::mathop::+ {*}$values] / max([llength $values], 1)}
}

proc delay_root {port cell count} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  for {set index 0} {$index < $count} {incr index} {
    set root [lindex [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
    lassign [[$root getInst] getLocation] x y
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $cell \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name ${port}_match -net_name ${port}_match
  }
}

if {[llength [get_clocks -quiet clk_axi]] && [llength [get_ports -quiet clk_axi]]} {
  estimate_parasitics -placement
  set gap [expr {[top_mean_arrival clk_core] - [top_mean_arrival clk_axi]}]
  if {$gap > 0} {
    delay_root clk_axi $match_cell 1
    estimate_parasitics -placement
    set left [expr {[top_mean_arrival clk_core] - [top_mean_arrival clk_axi]}]
    set step [expr {$gap - $left}]
    set count [expr {$step > 0 ? int(round($left / $step)) : 0}]
    delay_root clk_axi $match_cell $count
    estimate_parasitics -placement
    set_dont_touch [get_cells clk_axi_match*]
    utl::report [format "clk_axi delayed by %d cells of %.1f ps: %.1f ps gap, %.1f ps left" [expr {$count + 1}] \
      $step $gap [expr {[top_mean_arrival clk_core] - [top_mean_arrival clk_axi]}]]
  }
}
