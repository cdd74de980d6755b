proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "sensor timing: FAIL: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc readable {path} {
  if {![file readable $path]} {
    puts "sensor timing: FAIL: cannot read $path"
    exit 1
  }
  return $path
}

# the figure that a path report gives for one of its lines
proc path_line {pin side title} {
  with_output_to_variable text {report_checks -to $pin -path_delay $side -digits 4}
  if {![regexp "(-?\[0-9.\]+)\\s+-?\[0-9.\]+\\s+$title" $text match value]} {
    return ""
  }
  return $value
}

set label [setting SENSOR_LABEL]
set instance [setting SENSOR_INSTANCE]

# the routed top with its blocks as views
foreach path [setting SENSOR_LIBERTY] {
  read_liberty [readable $path]
}
read_verilog [readable [setting SENSOR_NETLIST]]
link_design [setting SENSOR_TOP]
read_spef [readable [setting SENSOR_SPEF]]
set ::clock_tree_built 1
source [readable [setting SENSOR_SDC]]
set_propagated_clock [all_clocks]

set to_ns [expr {[sta::unit_scale time] / 1e-9}]
set clock_pin [get_pins -quiet $instance/CLK]
if {$clock_pin eq ""} {
  puts "sensor timing: FAIL: $instance has no CLK pin"
  exit 1
}
set setup_asked [setting SENSOR_SETUP]
set hold_asked [setting SENSOR_HOLD]
set launch_asked [setting SENSOR_LAUNCH]
set failed 0

# settings into the sensor, against the setup and hold of its Liberty
foreach group [setting SENSOR_INPUTS] {
  set pins [get_pins -quiet "$instance/$group $instance/$group\\\[*\\\]"]
  if {$pins eq ""} {
    puts "sensor timing $label: FAIL: $instance has no pin $group"
    set failed 1
    continue
  }
  foreach {side check asked} [list max setup $setup_asked min hold $hold_asked] {
    set path [lindex [find_timing_paths -to $pins -path_delay $side] 0]
    if {$path eq ""} {
      puts "sensor timing $label $group $check: FAIL: unconstrained"
      set failed 1
      continue
    }
    set slack [expr {[get_property $path slack] * $to_ns}]
    set endpoint [get_property $path endpoint]
    set library [path_line $endpoint $side "library $check time"]
    if {$library eq ""} {
      puts "sensor timing $label $group $check: FAIL: no library $check time in the path report"
      set failed 1
      continue
    }
    set library [expr {abs($library) * $to_ns}]
    set verdict pass
    if {$slack < 0 || abs($library - $asked) > 0.0005} {
      set verdict FAIL
      set failed 1
    }
    puts [format "sensor timing %s %s %s: slack %.3f ns at %s, library %s %.3f ns (asked %.3f) %s" \
      $label $group $check $slack [get_full_name $endpoint] $check $library $asked $verdict]
  }
}

# codes out of the sensor, launched from its clock pin
with_output_to_variable text {report_arrival -digits 6 $clock_pin}
if {[scan [lindex [regexp -inline {\^\) r [-0-9.]+:[-0-9.]+} $text] 0] {^) r %f:%f} clock_early clock_late] != 2} {
  puts "sensor timing $label: FAIL: no rising clock arrival at [get_full_name $clock_pin]"
  exit 1
}
set launch_limit [expr {$launch_asked * [setting SENSOR_LATE_DERATE]}]
foreach group [setting SENSOR_OUTPUTS] {
  set pins [get_pins -quiet "$instance/$group $instance/$group\\\[*\\\]"]
  if {$pins eq ""} {
    puts "sensor timing $label: FAIL: $instance has no pin $group"
    set failed 1
    continue
  }
  foreach {side check clock_arrival} [list max setup $clock_late min hold $clock_early] {
    set path [lindex [find_timing_paths -from $pins -path_delay $side] 0]
    if {$path eq ""} {
      puts "sensor timing $label $group $check: FAIL: unconstrained"
      set failed 1
      continue
    }
    set slack [expr {[get_property $path slack] * $to_ns}]
    set start [lindex [get_property $path points] 0]
    set launch [expr {([get_property $start arrival] - $clock_arrival) * $to_ns}]
    set verdict pass
    if {$slack < 0 || $launch > $launch_limit + 0.0005} {
      set verdict FAIL
      set failed 1
    }
    puts [format "sensor timing %s %s %s: slack %.3f ns to %s, launched %.3f ns after CLK (at most %.3f with the late derate) %s" \
      $label $group $check $slack [get_full_name [get_property $path endpoint]] $launch $launch_limit $verdict]
  }
}

puts "sensor timing $label: [expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
