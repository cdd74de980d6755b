proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "parasitics compare: FAIL: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc readable {path} {
  if {![file readable $path]} {
    puts "parasitics compare: FAIL: cannot read $path"
    exit 1
  }
  return $path
}

# layout and libraries
foreach path [setting COMPARE_LIBERTY] {
  read_liberty [readable $path]
}
foreach path [setting COMPARE_LEF] {
  read_lef [readable $path]
}
read_def [readable [setting COMPARE_DEF]]

# parasitics: a SPEF as written, an extraction script, or an estimate with a
# layer RC script, from the placement or from a global route
set source [setting COMPARE_SOURCE]
set spef [setting COMPARE_SPEF]
switch -- [lindex $source 0] {
  spef {
    read_spef [readable [lindex $source 1]]
  }
  extract {
    source [readable [lindex $source 1]]
    write_spef $spef
    read_spef $spef
  }
  estimate {
    source [readable [lindex $source 1]]
    estimate_parasitics -placement -spef_file $spef
  }
  route {
    source [readable [lindex $source 1]]
    source [readable [lindex $source 2]]
    # the global router plans only nets without detailed wires
    foreach net [[ord::get_db_block] getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route
    estimate_parasitics -global_routing -spef_file $spef
  }
  default {
    puts "parasitics compare: FAIL: unknown source '$source'"
    exit 1
  }
}

# constraints, read after the parasitics as sign-off does
set ::clock_tree_built 1
read_sdc [readable [setting COMPARE_SDC]]
set_propagated_clock [all_clocks]
puts "parasitics compare: setup WNS [format %.1f [worst_slack -max]] hold WNS [format %.1f [worst_slack -min]]"

# Slew is the worst edge at any load. Wire delay is the largest gap between
# the arrival at the driver and at a load, on the same edge, derates included.
proc finite {value} {
  expr {$value ne "" && abs($value) < 1e9}
}

set stream [open [setting COMPARE_TABLE] w]
puts $stream "net\tdriver\tload\tslew\twire_delay"
foreach net [get_nets *] {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $driver] != 1 || ![llength $loads]} {
    continue
  }
  set worst_slew ""
  set worst_load ""
  set worst_delay ""
  foreach load $loads {
    foreach edge {rise fall} {
      set slew [get_property $load slew_max_$edge]
      if {[finite $slew] && ($worst_slew eq "" || $slew > $worst_slew)} {
        set worst_slew $slew
        set worst_load [get_full_name $load]
      }
      set start [get_property $driver arrival_max_$edge]
      set end [get_property $load arrival_max_$edge]
      if {[finite $start] && [finite $end] && ($worst_delay eq "" || $end - $start > $worst_delay)} {
        set worst_delay [expr {$end - $start}]
      }
    }
  }
  if {$worst_slew eq ""} {
    continue
  }
  puts $stream [join [list [get_full_name $net] [get_full_name $driver] $worst_load \
    [format %.2f $worst_slew] [expr {$worst_delay eq "" ? "none" : [format %.2f $worst_delay]}]] "\t"]
}
close $stream
