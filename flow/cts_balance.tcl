# clk_axi is timed against clk_core, but its tree serves only the west column
# and comes out far shorter than the core tree across the strip. A chain of
# delay cells ahead of its root brings its mean arrival to within about half
# a cell of the core's at the slow corner.
set block [ord::get_db_block]
set delay_cell [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]

proc mean_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  expr {$total / max($count, 1)}
}

set port_net [[$block findBTerm clk_axi] getNet]
set root [lindex [lmap iterm [$port_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : ""} }] 0]
lassign [[$root getInst] getLocation] x y
set feed $port_net
set chain {}
estimate_parasitics -placement
set gap [expr {[mean_arrival clk_core] - [mean_arrival clk_axi]}]
while {$gap > 40.0 && [llength $chain] < 12} {
  set index [llength $chain]
  set cell [odb::dbInst_create $block $delay_cell clk_axi_delay_$index]
  set net [odb::dbNet_create $block clk_axi_delay_net_$index]
  $net setSigType CLOCK
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  foreach iterm [$feed getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  [$cell findITerm A] connect $feed
  [$cell findITerm Y] connect $net
  lappend chain $cell
  set feed $net
  estimate_parasitics -placement
  set gap [expr {[mean_arrival clk_core] - [mean_arrival clk_axi]}]
}
global_connect
set_dont_touch [lmap cell $chain { get_cells [$cell getName] }]
utl::report "clk_axi delayed by [llength $chain] cells, [format %.0f $gap] ps behind clk_core"
