proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "view timing: FAIL: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc readable {path} {
  if {![file readable $path]} {
    puts "view timing: FAIL: cannot read $path"
    exit 1
  }
  return $path
}

# libraries, netlist and parasitics of the routed level
foreach path [setting VIEW_LIBERTY] {
  read_liberty [readable $path]
}
read_verilog [readable [setting VIEW_NETLIST]]
link_design [setting VIEW_TOP]
read_spef [readable [setting VIEW_SPEF]]

# The constraints are the ones the view was written from, so the clock
# ports carry no driving cell and see an ideal edge, as the view's tables
# are read at zero clock transition.
set ::clock_tree_built 1
source [readable [setting VIEW_SDC]]
set_propagated_clock [all_clocks]

# The view's arcs carry no clock uncertainty, which the chip adds itself.
set_clock_uncertainty 0 [all_clocks]

set to_ns [expr {[sta::unit_scale time] / 1e-9}]
set figures [open [setting VIEW_FIGURES] w]
set failed 0
set outputs {}

# inputs, timed to their clock at a port delay of zero
foreach {name clock_name} [setting VIEW_PORTS] {
  set port [get_ports -quiet $name]
  set clock [get_clocks -quiet $clock_name]
  if {$port eq "" || $clock eq ""} {
    puts "view timing: FAIL: no port $name or no clock $clock_name"
    set failed 1
    continue
  }
  if {[get_property $port direction] ne "input"} {
    lappend outputs $port $clock
    continue
  }
  set_input_delay 0 -clock $clock $port
  set late [lindex [find_timing_paths -from $port -to $clock -path_delay max] 0]
  set early [lindex [find_timing_paths -from $port -to $clock -path_delay min] 0]
  if {$late eq "" || $early eq ""} {
    puts "view timing: FAIL: no path from $name to $clock_name"
    set failed 1
    continue
  }
  set setup [expr {[get_property $clock period] - [get_property $late slack]}]
  set hold [expr {-[get_property $early slack]}]
  puts $figures [format "%s %s setup %.4f" $name $clock_name [expr {$setup * $to_ns}]]
  puts $figures [format "%s %s hold %.4f" $name $clock_name [expr {$hold * $to_ns}]]
}

# The view's setup and hold arcs hold the derates, but its clock-to-output
# arcs are nominal delays, which the chip derates as it does any cell. So
# outputs are timed without the derates.
unset_timing_derate
foreach {port clock} $outputs {
  set name [get_full_name $port]
  set clock_name [get_name $clock]
  set_output_delay 0 -clock $clock $port
  set late [lindex [find_timing_paths -from $clock -to $port -path_delay max] 0]
  set early [lindex [find_timing_paths -from $clock -to $port -path_delay min] 0]
  if {$late eq "" || $early eq ""} {
    puts "view timing: FAIL: no path from $clock_name to $name"
    set failed 1
    continue
  }
  puts $figures [format "%s %s output_max %.4f" $name $clock_name [expr {[get_property $late arrival] * $to_ns}]]
  puts $figures [format "%s %s output_min %.4f" $name $clock_name [expr {[get_property $early arrival] * $to_ns}]]
}
close $figures
puts "view timing: figures in [setting VIEW_FIGURES]"
exit $failed
