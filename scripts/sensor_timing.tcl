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

# Codes out of the sensor, launched from its clock pin. The sensor's figures
# give only the latest launch, so the codes are timed for any launch from
# the earliest to the latest at every corner: each arc from CLK is set to the
# earliest for hold and to the latest for setup, whatever the corner's view
# says, and the launch that each path report shows is held to that figure.
with_output_to_variable text {report_arrival -digits 6 $clock_pin}
if {[scan [lindex [regexp -inline {\^\) r [-0-9.]+:[-0-9.]+} $text] 0] {^) r %f:%f} clock_early clock_late] != 2} {
  puts "sensor timing $label: FAIL: no rising clock arrival at [get_full_name $clock_pin]"
  exit 1
}
set earliest [setting SENSOR_EARLIEST]
set latest [setting SENSOR_LATEST]
set launch_early_limit [expr {$earliest * [setting SENSOR_EARLY_DERATE]}]
set launch_late_limit [expr {$latest * [setting SENSOR_LATE_DERATE]}]
set output_pins {}
foreach group [setting SENSOR_OUTPUTS] {
  set pins [get_pins -quiet "$instance/$group $instance/$group\\\[*\\\]"]
  if {$pins eq ""} {
    puts "sensor timing $label: FAIL: $instance has no pin $group"
    set failed 1
    continue
  }
  set view_launch [lsort -real [lmap pin $pins {
    set path [lindex [find_timing_paths -from $pin -path_delay min] 0]
    if {$path eq ""} { continue }
    expr {abs(([get_property [lindex [get_property $path points] 0] arrival] - $clock_early) * $to_ns)}
  }]]
  if {[llength $view_launch]} {
    puts [format "sensor timing %s %s: the view launches %.3f to %.3f ns after CLK" $label $group \
      [lindex $view_launch 0] [lindex $view_launch end]]
  }
  foreach pin $pins {
    set_assigned_delay -cell -min -from $clock_pin -to $pin [expr {$earliest / $to_ns}]
    set_assigned_delay -cell -max -from $clock_pin -to $pin [expr {$latest / $to_ns}]
  }
  # a bus name and its bits can match the same pins twice
  dict set output_pins $group [get_pins [lsort -unique [lmap pin $pins {get_full_name $pin}]]]
}
dict for {group pins} $output_pins {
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
    if {abs($launch) < 0.0005} {
      set launch 0.0
    }
    set verdict pass
    if {$side eq "max"} {
      set wrong [expr {$launch < $latest - 0.0005 || $launch > $launch_late_limit + 0.0005}]
      set asked [format "%.3f to %.3f with the late derate" $latest $launch_late_limit]
    } else {
      set wrong [expr {$launch > $earliest + 0.0005 || $launch < $launch_early_limit - 0.0005}]
      set asked [format "%.3f to %.3f with the early derate" $launch_early_limit $earliest]
    }
    if {$slack < 0 || $wrong} {
      set verdict FAIL
      set failed 1
    }
    puts [format "sensor timing %s %s %s: slack %.3f ns to %s, launched %.3f ns after CLK (%s) %s" \
      $label $group $check $slack [get_full_name [get_property $path endpoint]] $launch $asked $verdict]
  }
  # every register and gate that each pin reaches, with its worst slack
  foreach pin $pins {
    foreach {side check} {max setup min hold} {
      set paths [find_timing_paths -from $pin -path_delay $side -group_path_count 1000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
      if {![llength $paths]} {
        puts "sensor timing $label [get_full_name $pin] $check: FAIL: reaches no endpoint"
        set failed 1
      }
      # the worst of the rising and falling paths to each endpoint
      set worst [dict create]
      foreach path $paths {
        set slack [expr {[get_property $path slack] * $to_ns}]
        set endpoint [get_full_name [get_property $path endpoint]]
        if {![dict exists $worst $endpoint] || $slack < [dict get $worst $endpoint]} {
          dict set worst $endpoint $slack
        }
      }
      dict for {endpoint slack} $worst {
        set verdict [expr {$slack < 0 ? "FAIL" : "pass"}]
        if {$slack < 0} {
          set failed 1
        }
        puts [format "sensor timing %s endpoint %s %s: slack %.3f ns to %s %s" $label \
          [get_full_name $pin] $check $slack $endpoint $verdict]
      }
    }
  }
}

puts "sensor timing $label: [expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
