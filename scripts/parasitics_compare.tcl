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
foreach path [setting COMPARE_SDC] {
  read_sdc [readable $path]
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# The port budgets asked for clock arrivals, after which the timer keeps each
# net's reduced model, so the parasitics are read once more as sign-off does.
if {[lindex $source 0] eq "spef"} {
  read_spef [readable [lindex $source 1]]
} elseif {[lindex $source 0] eq "extract"} {
  read_spef $spef
}

# A driver without parasitics would be timed as an ideal wire.
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  puts "parasitics compare: FAIL: cannot read the parasitic annotation report"
  exit 1
}
puts "parasitics compare: $unannotated drivers without parasitics"

# The port budgets count from the register nearest the mean clock arrival,
# which moves with the clock tree's parasitics.
foreach key [lsort [array names ::clock_arrival::chosen]] {
  set clock [lindex [split $key ,] 0]
  puts "parasitics compare: reference [string map {, " "} $key], mean arrival [format %.1f [mean_clock_arrival $clock]]"
}
puts "parasitics compare: setup WNS [format %.1f [worst_slack -max]] hold WNS [format %.1f [worst_slack -min]]"

# worst setup and hold slack at each endpoint
if {[info exists ::env(COMPARE_ENDPOINTS)] && $::env(COMPARE_ENDPOINTS) ne ""} {
  set endpoints {}
  foreach {side delay} {setup max hold min} {
    foreach path [find_timing_paths -path_delay $delay -group_path_count 10000000] {
      set pin [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {![dict exists $endpoints $pin $side] || $slack < [dict get $endpoints $pin $side]} {
        dict set endpoints $pin $side $slack
      }
    }
  }
  set stream [open $::env(COMPARE_ENDPOINTS) w]
  puts $stream "endpoint\tsetup\thold"
  dict for {pin slacks} $endpoints {
    set row [list $pin]
    foreach side {setup hold} {
      lappend row [expr {[dict exists $slacks $side] ? [format %.2f [dict get $slacks $side]] : "none"}]
    }
    puts $stream [join $row "\t"]
  }
  close $stream
  puts "parasitics compare: [dict size $endpoints] endpoints"
}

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
