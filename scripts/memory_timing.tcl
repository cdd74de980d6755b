proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "memory timing: FAIL: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc readable {path} {
  if {![file readable $path]} {
    puts "memory timing: FAIL: cannot read $path"
    exit 1
  }
  return $path
}

set corner [setting MEMORY_CORNER]
set top [setting MEMORY_TOP]
set clock_name [setting MEMORY_CLOCK]
set macros [setting MEMORY_MACROS]
set report [setting MEMORY_REPORT]
set gated [expr {![info exists ::env(MEMORY_GATED)] || $::env(MEMORY_GATED) ne "0"}]
set clock_gates [expr {[info exists ::env(MEMORY_CLOCK_GATES)] ? $::env(MEMORY_CLOCK_GATES) : ""}]
set word_gates [expr {[info exists ::env(MEMORY_WORD_GATES)] ? $::env(MEMORY_WORD_GATES) : ""}]
set label "memory timing $corner"
if {$corner ni {SS FF}} {
  puts "memory timing: FAIL: corner $corner is neither SS nor FF"
  exit 1
}
set side [expr {$corner eq "SS" ? "max" : "min"}]
set check [expr {$corner eq "SS" ? "setup" : "hold"}]

proc fail {message} {
  puts "$::label: FAIL: $message"
  exit 1
}

# design
foreach path [setting MEMORY_LIBERTY] {
  read_liberty [readable $path]
}
read_verilog [readable [setting MEMORY_NETLIST]]
link_design $top

# A SPEF of another design would leave most nets without parasitics and only
# warn, so its design name is checked first.
set spef [readable [setting MEMORY_SPEF]]
set stream [open $spef]
set spef_design ""
for {set line 0} {$line < 20 && [gets $stream text] >= 0} {incr line} {
  if {[regexp {^\*DESIGN\s+"([^"]*)"} $text -> spef_design]} {
    break
  }
}
close $stream
if {$spef_design ne $top} {
  fail "$spef is for design '$spef_design', not $top"
}
read_spef $spef

# The SDC's port budgets read the clock tree's arrivals only once this flag
# is set, as in the sign-off run of the routed layout.
set ::clock_tree_built 1
if {[catch {source [readable [setting MEMORY_SDC]]} sdc_error]} {
  fail "constraints: $sdc_error"
}
set_propagated_clock [all_clocks]
set to_ps [expr {[sta::unit_scale time] / 1e-12}]

proc instance {name kind} {
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1} {
    fail "$::top has no $kind $name"
  }
  return $cell
}

proc instance_pin {cell port} {
  set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == $port"]
  if {[llength $pin] != 1} {
    fail "[get_full_name $cell] has no pin $port"
  }
  return $pin
}

# early and late rise arrival, in ps
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || abs($early) > 1e9 || abs($late) > 1e9} {
    fail "no clock arrives at [get_full_name $pin]"
  }
  return [list [expr {$early * $::to_ps}] [expr {$late * $::to_ps}]]
}

proc middle {window} {
  expr {([lindex $window 0] + [lindex $window 1]) / 2}
}

# worst slack at the pin on this corner's side, or "" without a path
proc pin_slack {pin} {
  set path [lindex [find_timing_paths -to $pin -path_delay $::side] 0]
  if {$path eq ""} {
    return ""
  }
  return [expr {[get_property $path slack] * $::to_ps}]
}

set failed 0
proc verdict {slack} {
  if {$slack < 0} {
    set ::failed 1
    return FAIL
  }
  return pass
}

# Mean arrival at the clock's registers, taken as the SDC's budgets take it:
# rising-edge registers, with macros and clock gates left out. A memory whose
# Liberty view does not say it is a macro is left out by its name.
set windows {}
foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set lib_cell [get_property $cell liberty_cell]
  if {[get_property $cell is_macro] || [get_property $lib_cell is_memory] || [get_full_name $cell] in $macros} {
    continue
  }
  set gate 0
  foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    set gate [expr {$gate || [sta::is_clock $output]}]
  }
  if {$gate} {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early ne "" && $late ne "" && abs($early) < 1e9 && abs($late) < 1e9} {
    lappend windows [expr {($early + $late) / 2 * $to_ps}]
  }
}
if {![llength $windows]} {
  fail "no register of $clock_name has a clock arrival"
}
set mean [expr {[tcl::mathop::+ {*}$windows] / [llength $windows]}]
puts [format "%s: %s mean arrival %.1f ps at %d registers" $label $clock_name $mean [llength $windows]]

set paths {}

# clock gates of the memories and of the word registers
set gates [concat $clock_gates $word_gates]
if {!$gated} {
  set present {}
  foreach name $gates {
    if {[get_cells -quiet $name] ne ""} {
      lappend present $name
    }
  }
  if {[llength $present]} {
    fail "gates are not expected, but [llength $present] are in $top: [lrange $present 0 3]"
  }
  puts "$label: gates: none expected and none found, so no gating check"
  set gates {}
} elseif {![llength $gates]} {
  fail "no gate is named"
}
foreach name $gates {
  set cell [instance $name gate]
  if {![get_property [get_property $cell liberty_cell] is_clock_gate]} {
    fail "$name ([get_property $cell ref_name]) is not an integrated clock gate"
  }
  set enable [instance_pin $cell ENA]
  set clock [arrival [instance_pin $cell CLK]]
  set slack [pin_slack $enable]
  if {$slack eq ""} {
    fail "no $check check at $name/ENA"
  }
  lappend paths $enable
  puts [format "%s: gate %s %s %+.1f ps at ENA, CLK at %.1f ps (%+.1f against the mean) %s" $label $name \
    $check $slack [middle $clock] [expr {[middle $clock] - $mean}] [verdict $slack]]
}

# Follows the net into a pin back through buffers, and gives the buffers
# named hold* on the way.
proc hold_buffers {pin} {
  set found {}
  for {set step 0} {$step < 100} {incr step} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    set lib_cell [get_property $cell liberty_cell]
    if {$lib_cell eq "" || ![get_property $lib_cell is_buffer]} {
      break
    }
    set name [get_full_name $cell]
    if {[string match hold* $name]} {
      lappend found $name
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
  return $found
}

# memories: clock against the mean, hold at their inputs at FF
set all_buffers {}
foreach name $macros {
  set cell [instance $name memory]
  set clock [arrival [instance_pin $cell clk]]
  puts [format "%s: memory %s clk at %.1f ps (%+.1f against the mean)" $label $name [middle $clock] \
    [expr {[middle $clock] - $mean}]]
  if {$corner ne "FF"} {
    continue
  }

  set inputs [lsearch -all -inline -regexp [lmap pin [get_pins -of_objects $cell -filter "direction == input"] {
    get_property $pin lib_pin_name
  }] {^(addr_in|wd_in)\[|^(we_in|ce_in)$}]
  if {![llength $inputs]} {
    fail "$name has no address, enable or data pins"
  }
  set worst ""
  set unchecked {}
  set buffers {}
  foreach port $inputs {
    set pin [instance_pin $cell $port]
    set slack [pin_slack $pin]
    if {$slack eq ""} {
      lappend unchecked $port
      continue
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $pin $port]
    }
    lappend buffers {*}[hold_buffers $pin]
  }
  if {[llength $unchecked]} {
    fail "$name has no hold check at [llength $unchecked] pins: [lrange $unchecked 0 5]"
  }
  lassign $worst slack pin port
  lappend paths $pin
  set buffers [lsort -unique $buffers]
  lappend all_buffers {*}$buffers
  puts [format "%s: memory %s hold %+.1f ps at %s of %d pins, hold buffers %d %s" $label $name $slack $port \
    [llength $inputs] [llength $buffers] [verdict $slack]]
}
if {$corner eq "FF"} {
  puts "$label: hold buffers into the memories [llength [lsort -unique $all_buffers]]"
}

# paths behind the figures
file mkdir [file dirname $report]
set stream [open $report w]
puts $stream "$label, $check"
close $stream
foreach pin $paths {
  report_checks -to $pin -path_delay $side -fields {slew cap fanout} -digits 1 >> $report
}
report_parasitic_annotation >> $report

puts "$label: paths in $report"
puts "$label: [expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
