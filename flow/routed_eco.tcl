source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set round $::env(ECO_ROUND)
set stem [file join $::env(ECO_DIR) round]
read_db ${stem}_$round.odb
set block [ord::get_db_block]

# timing on the level's own extraction, the same file at every corner
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner ${stem}_$round.spef
}

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints find as they are read, so they are read again on the
# extracted tree, as sign-off reads them. Read on the estimate, they counted
# the slice's inputs from another register, 7 ps off.
read_sdc $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]

proc worst_slack {corner delay} {
  set worst ""
  foreach end [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    utl::error FLW 160 "eco: no $delay paths at corner $corner"
  }
  return $worst
}

# figures of the layout as read
set setup_ss [worst_slack slow max]
set hold_ff [worst_slack fast min]
set setup [expr {min($setup_ss, [worst_slack fast max])}]
set hold [expr {min($hold_ff, [worst_slack slow min])}]
set slew [sta::max_slew_violation_count]
set cap [sta::max_capacitance_violation_count]
set fanout [sta::max_fanout_violation_count]
utl::report [format "eco: round %d reads setup %.1f ps (SS), hold %.1f ps (FF), %d slew, %d capacitance, %d fanout violations" \
  $round $setup_ss $hold_ff $slew $cap $fanout]
report_check_types -max_slew -max_capacitance -max_fanout -violators

# one line a round, with the minutes since its extraction began
proc record {args} {
  set minutes [format %.1f [expr {([clock seconds] - $::env(ECO_BEGAN)) / 60.0}]]
  set table [open [file join $::env(ECO_DIR) rounds.txt] a]
  puts $table [join [concat $::figures $args $minutes] \t]
  close $table
}
set figures [list $round [format %.1f $setup_ss] [format %.1f $hold_ff] $slew $cap $fanout]

set clean [expr {$setup >= $::env(ECO_SETUP_MARGIN) && $hold >= 0 && $slew + $cap + $fanout == 0}]
if {$clean || $round >= $::env(ECO_ROUNDS)} {
  record [expr {$clean ? "clean" : "limit"}] - - -
  exit
}

# fillers give way to the repair and come back after it
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

proc pins_by_net {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set ends {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend ends [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $ends]
  }
  return $pins
}

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins_before [pins_by_net $block]

# Limits come first, as their buffers move the paths that timing repair
# then sees. The slew target is the Liberty limit (the kit's 320 ps, which
# sign-off applies at the pins) less SLEW_MARGIN.
repair_design -slew_margin $::env(SLEW_MARGIN)

# Design repair sizes the drivers of routed nets but does not cut their
# wires, so a long coupled wire stays over the target behind the largest
# driver. Each cell input that is still over it and far from its driver gets
# a repeater halfway. Block pins are left out, since their views set their
# own limits, and the memories' inputs have none.
set slew_target [expr {320.0 * (1 - $::env(SLEW_MARGIN) / 100.0)}]
set microns [$block getDbUnitsPerMicron]
set repeaters 0
foreach pin [get_pins -hierarchical * -filter "direction == input"] {
  set slew [get_property $pin slew_max]
  if {$slew <= $slew_target || [get_property $pin is_clock]} {
    continue
  }
  set load [sta::sta_to_db_pin $pin]
  if {[[[$load getInst] getMaster] isBlock]} {
    continue
  }
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} {
    continue
  }
  set load_xy [lrange [$load getAvgXY] 1 2]
  set driver_xy [lrange [[sta::sta_to_db_pin $driver] getAvgXY] 1 2]
  set length [expr {(abs([lindex $load_xy 0] - [lindex $driver_xy 0]) + abs([lindex $load_xy 1] - [lindex $driver_xy 1])) / double($microns)}]
  if {$length < 50} {
    continue
  }
  set halfway [list [expr {([lindex $load_xy 0] + [lindex $driver_xy 0]) / 2.0 / $microns}] \
    [expr {([lindex $load_xy 1] + [lindex $driver_xy 1]) / 2.0 / $microns}]]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins $pin -location $halfway \
    -buffer_name eco_repeater -net_name eco_repeater_net
  utl::report [format "eco: repeater at (%.1f, %.1f) for %s, %.0f ps over %.0f um" {*}$halfway \
    [get_full_name $pin] $slew $length]
  incr repeaters
}

# setup and hold, with the router's own options where it has them
if {[info exists ::env(ECO_REPAIR_TCL)]} {
  source $::env(ECO_REPAIR_TCL)
} else {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
}

# Only new and resized cells are legalized. The others are locked so
# that the legalizer leaves their routed pins where they are.
set added 0
set resized 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
    continue
  }
  set before [dict get $cells_before $name]
  if {[lindex $before 0] ne [[$inst getMaster] getName]} {
    incr resized
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED" && [lrange $before 1 2] eq [$inst getLocation]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set removed [expr {[dict size $cells_before] + $added - [llength [$block getInsts]]}]
if {$added + $resized + $removed == 0} {
  record unchanged 0 0 0
  exit
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets whose pins changed are routed again from scratch
set rerouted 0
dict for {name ends} [pins_by_net $block] {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $ends} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
utl::report "eco: round $round adds $added cells ($repeaters repeaters), resizes $resized, removes $removed, routes $rerouted nets again"
global_route -end_incremental

# The router can stop on a pin that it finds no access to (DRT-1231) on a
# net that the repair did not touch. The wires of the nets that the message
# names are then taken up too and the route is run again.
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc_$round.rpt -verbose 1} message]} {
    break
  }
  if {$attempt > 2 || ![string match *DRT-1231* $message]} {
    error $message
  }
  set stuck 0
  foreach word [split $message " \t\n'\"(),:;"] {
    set net [$block findNet $word]
    if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> inst_name pin_name]} {
      set inst [$block findInst $inst_name]
      if {$inst ne "NULL" && [$inst findITerm $pin_name] ne "NULL"} {
        set net [[$inst findITerm $pin_name] getNet]
      }
    }
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr stuck
    }
  }
  if {$stuck == 0} {
    error $message
  }
  utl::report "eco: DRT-1231, $stuck more nets routed again"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas_$round.log
if {![design_is_routed]} {
  utl::error FLW 161 "eco: nets left unrouted in round $round"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set next [expr {$round + 1}]
write_db ${stem}_$next.odb
write_def ${stem}_$next.def
record repaired $added $resized $rerouted
