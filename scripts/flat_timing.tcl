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

# constraints
# The clocks are propagated once a tree is built. The helper that sets port
# budgets reads the same flag, so it must be set before the SDC is read.
if {!$estimated} {
  set ::clock_tree_built 1
}
source [readable [setting FLAT_SDC]]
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

# Boundary figures of every block pin, for the block's budgets. Times at
# the pin count from the mean of the early and late clock arrival at the
# block's port registers (those that capture an input or launch an output,
# clock gates left out), as the budgets do. The block's clock pins carry no
# budget.
proc clock_middle {pin} {
  set register [get_pins -quiet "[file dirname [get_full_name $pin]]/CLK"]
  if {$register eq ""} {
    return ""
  }
  with_output_to_variable text {report_arrival -digits 6 $register}
  if {[scan [lindex [regexp -inline {\^\) r ([-0-9.]+):([-0-9.]+)} $text] 0] {^) r %f:%f} early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2}]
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
  set boundary [open $::env(FLAT_BOUNDARY) w]
  foreach instance $instances {
    set rows {}
    set arrivals {}
    foreach pin [get_pins $instance/*] {
      set name [get_full_name $pin]
      set direction [get_property $pin direction]
      if {[file tail $name] in $clock_names} {
        continue
      }
      set row [list $name $direction]
      foreach side {max min} {
        set path [lindex [find_timing_paths -through $pin -path_delay $side] 0]
        if {$path eq ""} {
          lappend row none none
          continue
        }
        lappend row [get_property $path slack]
        set point [boundary_point $path $instance $direction]
        if {$direction eq "input"} {
          set register [get_property $path endpoint_clock_pin]
          set time [expr {$point eq "" ? "" : [get_property $point arrival]}]
        } else {
          set register [get_property $path startpoint]
          set time [expr {$point eq "" ? "" : [get_property $point [expr {$side eq "max" ? "required" : "arrival"}]]}]
        }
        lappend row [expr {$time eq "" ? "none" : $time}]
        set cell [get_cells -quiet [file dirname [get_full_name $register]]]
        if {$cell ne "" && ![string match ICG* [get_property $cell ref_name]]} {
          set middle [clock_middle $register]
          if {$middle ne ""} {
            lappend arrivals $middle
          }
        }
      }
      lappend rows $row
    }
    if {![llength $arrivals]} {
      puts "flat timing: FAIL: no port register of $instance has a clock arrival"
      exit 1
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    foreach row $rows {
      set line [lrange $row 0 1]
      foreach {slack time} [lrange $row 2 end] {
        lappend line [expr {$slack eq "none" ? "none" : [format %.4f [expr {$slack * $to_ns}]]}]
        lappend line [expr {$time eq "none" ? "none" : [format %.4f [expr {($time - $mean) * $to_ns}]]}]
      }
      puts $boundary [join $line " "]
    }
    puts [format "flat timing %s: mean clock arrival at the port registers of %s %.3f ns" $label $instance [expr {$mean * $to_ns}]]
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
