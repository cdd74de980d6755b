proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flat timing: FAIL: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc readable {path} {
  if {![file readable $path]} {
    puts "flat timing: FAIL: cannot read $path"
    exit 1
  }
  return $path
}

set corner [setting FLAT_CORNER]
set mode [setting FLAT_MODE]
set top [setting FLAT_TOP]
set block [setting FLAT_BLOCK]
set instances [setting FLAT_INSTANCES]
set report [setting FLAT_REPORT]
set estimated [expr {[info exists ::env(FLAT_ESTIMATED)] && $::env(FLAT_ESTIMATED) eq "1"}]
set label "$mode $corner"

# libraries and netlists
foreach path [setting FLAT_LIBERTY] {
  read_liberty [readable $path]
}
read_verilog [readable [setting FLAT_TOP_NETLIST]]
read_verilog [readable [setting FLAT_BLOCK_NETLIST]]
link_design $top

# Cells without a Liberty view become empty boxes at link. Only the
# physical-only cells may end so, and every block copy must hold its netlist.
set empty {}
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  if {[get_property $cell is_hierarchical] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  if {[get_lib_cells -quiet */$master] eq ""} {
    lappend empty "[get_full_name $cell] ($master)"
  }
}
if {[llength $empty]} {
  puts "flat timing: FAIL: [llength $empty] instances have neither a netlist nor a Liberty view: [lrange $empty 0 9]"
  exit 1
}
foreach instance $instances {
  set cell [get_cells -quiet $instance]
  if {$cell eq ""} {
    puts "flat timing: FAIL: $top has no instance $instance"
    exit 1
  }
  if {[get_property $cell ref_name] ne $block || ![get_property $cell is_hierarchical]} {
    puts "flat timing: FAIL: $instance is not a linked $block"
    exit 1
  }
}
set copies [llength [get_cells -quiet -filter "ref_name == $block" *]]
if {$copies != [llength $instances]} {
  puts "flat timing: FAIL: $top holds $copies copies of $block, and [llength $instances] are named"
  exit 1
}

# parasitics, the block's for each copy
read_spef [readable [setting FLAT_TOP_SPEF]]
set block_spef [readable [setting FLAT_BLOCK_SPEF]]
foreach instance $instances {
  read_spef -path $instance $block_spef
}

# Port budgets count from the mean clock arrival at the top's own registers,
# as in the top's sign-off run, where the block copies are macros. Here the
# SDC's helper would count the copies' registers too, and this timer reads a
# reference pin's early arrival for setup (late for hold) with the common path
# credited, where sign-off reads the late one (early for hold) without credit.
# So each port delay on a reference pin is restated against the clock edge
# with the arrival that sign-off reads at the top register nearest the mean.
proc clock_window {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || abs($early) > 1e9 || abs($late) > 1e9} {
    return ""
  }
  return [list $early $late]
}

proc top_reference {clock} {
  global instances reference_window
  set name [get_name [lindex [get_clocks $clock] 0]]
  if {[info exists reference_window($name)]} {
    return $reference_window($name)
  }
  set_propagated_clock [get_clocks $name]
  set windows {}
  foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
    set pin_name [get_full_name $pin]
    set inside 0
    foreach instance $instances {
      set inside [expr {$inside || [string match $instance/* $pin_name]}]
    }
    if {$inside} {
      continue
    }
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq "" || [get_property $cell is_macro]} {
      continue
    }
    set gate 0
    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      set gate [expr {$gate || [sta::is_clock $output]}]
    }
    if {$gate} {
      continue
    }
    set window [clock_window $pin]
    if {$window ne ""} {
      lappend windows [list $pin_name {*}$window]
    }
  }
  if {![llength $windows]} {
    puts "flat timing: FAIL: no register of $::top outside the block copies has an arrival of $name"
    exit 1
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap window $windows {expr {([lindex $window 1] + [lindex $window 2]) / 2}}]] / [llength $windows]}]
  set ranked [lmap window $windows {
    list [expr {abs(([lindex $window 1] + [lindex $window 2]) / 2 - $mean)}] {*}$window
  }]
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] offset pin_name early late
  puts [format "flat timing %s: %s counts ports from %s (mean %.1f, early %.1f, late %.1f)" $::label $name $pin_name $mean $early $late]
  set reference_window($name) [list $early $late]
  return $reference_window($name)
}

proc restate_delay {command args} {
  set options {}
  set values {}
  set sides {}
  set clock ""
  set reference ""
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    switch -- $word {
      -reference_pin { set reference [lindex $args [incr index]] }
      -clock { set clock [lindex $args [incr index]] }
      -max - -min { lappend sides [string range $word 1 end] }
      default {
        if {[string match -* $word]} {
          lappend options $word
        } else {
          lappend values $word
        }
      }
    }
  }
  if {$reference eq ""} {
    return [uplevel 1 [list flat_$command {*}$args]]
  }
  if {$clock eq "" || "-clock_fall" in $options || [llength $values] != 2} {
    puts "flat timing: FAIL: cannot restate $command $args"
    exit 1
  }
  lassign $values delay ports
  lassign [top_reference $clock] early late
  foreach side [expr {[llength $sides] ? $sides : {max min}}] {
    set shift [expr {$side eq "max" ? $late : $early}]
    set value [expr {$command eq "set_input_delay" ? $delay + $shift : $delay - $shift}]
    uplevel 1 [list flat_$command {*}$options -clock $clock -$side $value $ports]
  }
}

# constraints
# The clocks are propagated once a tree is built. The helper that sets port
# budgets reads the same flag, so it must be set before the SDC is read.
if {!$estimated} {
  set ::clock_tree_built 1
}
foreach command {set_input_delay set_output_delay} {
  rename $command flat_$command
  interp alias {} $command {} restate_delay $command
}
set sdc_failed [catch {source [readable [setting FLAT_SDC]]} sdc_error]
foreach command {set_input_delay set_output_delay} {
  interp alias {} $command {}
  rename flat_$command $command
}
if {$sdc_failed} {
  puts "flat timing: FAIL: $sdc_error"
  exit 1
}
if {!$estimated} {
  set_propagated_clock [all_clocks]
}

# The top SDC cannot name the slice memories, which have a typical view only,
# so their 10% derate is added here as the slice SDC has it.
if {[info exists ::env(FLAT_TYPICAL_ONLY)]} {
  foreach lib_cell $::env(FLAT_TYPICAL_ONLY) {
    set typical_only [get_lib_cells -quiet */$lib_cell]
    if {$typical_only eq ""} {
      puts "flat timing: FAIL: no Liberty cell $lib_cell to derate"
      exit 1
    }
    set_timing_derate -early -cell_delay 0.90 $typical_only
    set_timing_derate -late -cell_delay 1.10 $typical_only
  }
}

# The block's own path exceptions are restated on each copy, with its pins and
# ports taken below the instance. Any other command in them is refused.
if {[info exists ::env(FLAT_BLOCK_SDC)] && $::env(FLAT_BLOCK_SDC) ne ""} {
  set stream [open [readable $::env(FLAT_BLOCK_SDC)]]
  set text [string map {"\\\n" " "} [read $stream]]
  close $stream
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(set_false_path|set_multicycle_path)\s} $line]} {
      continue
    }
    if {[regexp {get_cells|get_nets|\{} $line]} {
      puts "flat timing: FAIL: cannot restate the block exception '$line'"
      exit 1
    }
    foreach instance $instances {
      regsub -all {\[get_(pins|ports)\s+([^\]\s]+)\]} $line "\[get_pins $instance/\\2\]" restated
      foreach {match pattern} [regexp -all -inline {\[get_pins ([^\]]+)\]} $restated] {
        if {[get_pins -quiet $pattern] eq ""} {
          puts "flat timing: FAIL: $pattern matches nothing in '$restated'"
          exit 1
        }
      }
      eval $restated
    }
  }
}

# figures
set figures {}
foreach {check side} {setup max hold min} {
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  if {$wns eq "" || $tns eq ""} {
    puts "flat timing: FAIL: $label gives no $check slack"
    exit 1
  }
  lappend figures $check $wns $tns
}

file mkdir [file dirname $report]
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $report
report_checks -path_delay min -group_path_count 20 -format end -digits 1 >> $report
report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 2 -fields {slew cap fanout} -digits 1 >> $report
report_parasitic_annotation >> $report
set to_ns [expr {[sta::unit_scale time] / 1e-9}]
set clock_names [lmap clock [all_clocks] {get_name $clock}]

# Boundary figures of every block pin, for the block's budgets. The block's
# SDC counts its budgets from the register nearest the mean clock arrival at
# all its registers (clock gates and macros left out), read late for setup
# and early for hold, so times at the pin count from that register's late
# arrival on the slow paths and its early one on the fast paths. The block's
# clock pins carry no budget.
proc block_reference {instance clock} {
  set windows {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set pin_name [get_full_name $pin]
    if {![string match $instance/* $pin_name]} {
      continue
    }
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq "" || [get_property $cell is_macro]} {
      continue
    }
    set gate 0
    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      set gate [expr {$gate || [sta::is_clock $output]}]
    }
    if {$gate} {
      continue
    }
    set window [clock_window $pin]
    if {$window ne ""} {
      lappend windows [list $pin_name {*}$window]
    }
  }
  if {![llength $windows]} {
    return ""
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap window $windows {expr {([lindex $window 1] + [lindex $window 2]) / 2}}]] / [llength $windows]}]
  set ranked [lmap window $windows {
    list [expr {abs(([lindex $window 1] + [lindex $window 2]) / 2 - $mean)}] {*}$window
  }]
  return [lrange [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] 1 end]
}

proc boundary_point {path instance direction} {
  set inside 0
  foreach point [get_property $path points] {
    # points of a path through an ideal net carry no pin
    if {[catch {get_full_name [get_property $point pin]} pin_name]} {
      continue
    }
    set within [string match $instance/* $pin_name]
    if {($direction eq "input" && $within) || ($direction eq "output" && $inside && !$within)} {
      return $point
    }
    set inside $within
  }
  return ""
}

if {[info exists ::env(FLAT_BOUNDARY)] && $::env(FLAT_BOUNDARY) ne ""} {
  set block_clock [setting FLAT_BLOCK_CLOCK]
  set boundary [open $::env(FLAT_BOUNDARY) w]
  foreach instance $instances {
    set reference [block_reference $instance $block_clock]
    if {$reference eq ""} {
      puts "flat timing: FAIL: no register of $instance has an arrival of $block_clock"
      exit 1
    }
    lassign $reference reference_pin early late
    foreach pin [get_pins $instance/*] {
      set name [get_full_name $pin]
      set direction [get_property $pin direction]
      if {[file tail $name] in $clock_names} {
        continue
      }
      set line [list $name $direction]
      foreach side {max min} {
        set path [lindex [find_timing_paths -through $pin -path_delay $side] 0]
        if {$path eq ""} {
          lappend line none none
          continue
        }
        lappend line [format %.4f [expr {[get_property $path slack] * $to_ns}]]
        set point [boundary_point $path $instance $direction]
        if {$point eq ""} {
          lappend line none
          continue
        }
        set time [get_property $point [expr {$direction eq "output" && $side eq "max" ? "required" : "arrival"}]]
        set origin [expr {$side eq "max" ? $late : $early}]
        lappend line [format %.4f [expr {($time - $origin) * $to_ns}]]
      }
      puts $boundary [join $line " "]
    }
    puts [format "flat timing %s: %s counts its pins from %s (early %.3f, late %.3f ns)" $label $instance \
      $reference_pin [expr {$early * $to_ns}] [expr {$late * $to_ns}]]
  }
  close $boundary
}

# Worst paths across the block boundary, for the hand-off reports
if {[info exists ::env(FLAT_BOUNDARY_REPORT)] && $::env(FLAT_BOUNDARY_REPORT) ne ""} {
  set boundary_report $::env(FLAT_BOUNDARY_REPORT)
  set inputs {}
  set outputs {}
  foreach instance $instances {
    foreach pin [get_pins $instance/*] {
      if {[file tail [get_full_name $pin]] in $clock_names} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        lappend inputs $pin
      } else {
        lappend outputs $pin
      }
    }
  }
  set stream [open $boundary_report w]
  puts $stream "flat timing $label"
  foreach {title variable} {"top netlist" FLAT_TOP_NETLIST "block netlist" FLAT_BLOCK_NETLIST
                            "top parasitics" FLAT_TOP_SPEF "block parasitics" FLAT_BLOCK_SPEF
                            "top constraints" FLAT_SDC "block exceptions" FLAT_BLOCK_SDC} {
    if {[info exists ::env($variable)]} {
      puts $stream "$title: [file normalize $::env($variable)]"
    }
  }
  puts $stream "block instances: $instances"
  foreach {check wns tns} $figures {
    puts $stream [format "summary %s: WNS %.3f ns TNS %.3f ns" $check [expr {$wns * $to_ns}] [expr {$tns * $to_ns}]]
  }
  close $stream
  foreach {side direction pins} [list max into $inputs max "out of" $outputs min into $inputs min "out of" $outputs] {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set stream [open $boundary_report a]
    puts $stream "\nworst $check paths $direction the block copies"
    close $stream
    report_checks -through $pins -path_delay $side -group_path_count 5 -endpoint_path_count 1 \
      -fields {slew cap fanout} -digits 1 >> $boundary_report
  }
}

# Worst setup and hold path each way between the registers and gates of two
# clocks that enter at pins of their own, for the skew that the chip may
# leave between those pins. Paths from or to a port count against the
# port's budget, not the other clock, and are passed over.
if {[info exists ::env(FLAT_CLOCK_PAIR)] && $::env(FLAT_CLOCK_PAIR) ne ""} {
  lassign $::env(FLAT_CLOCK_PAIR) first second
  foreach {from to} [list $first $second $second $first] {
    foreach {side check} {max setup min hold} {
      set path ""
      foreach candidate [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
                           -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
        if {[string match */* [get_full_name [get_property $candidate startpoint]]]
            && [string match */* [get_full_name [get_property $candidate endpoint]]]} {
          set path $candidate
          break
        }
      }
      if {$path eq ""} {
        puts "flat timing $label: FAIL: no $check path between registers from $from to $to"
        exit 1
      }
      puts [format "flat timing %s crossing %s to %s %s: slack %.4f ns from %s to %s" $label $from $to $check \
        [expr {[get_property $path slack] * $to_ns}] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
}

# worst path of each pipeline class, where asked for
if {[info exists ::env(FLAT_CLASS_REPORT)] && $::env(FLAT_CLASS_REPORT) ne ""} {
  source [file join [file dirname [info script]] path_classes.tcl]
}

if {$estimated} {
  puts "flat timing $label: dry run on placed data with estimated parasitics and ideal clocks"
}
set failed 0
foreach {check wns tns} $figures {
  set verdict pass
  if {$wns < 0} {
    set verdict FAIL
    set failed 1
  }
  puts [format "flat timing %s %s: WNS %.3f ns TNS %.3f ns %s" $label $check [expr {$wns * $to_ns}] [expr {$tns * $to_ns}] $verdict]
}
puts "flat timing $label: paths in $report"
exit $failed
