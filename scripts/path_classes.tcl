# Worst setup path of each class of the pipeline, for the timing triage of a
# flat session. Sourced by flat_timing.tcl once the design is constrained.
# A class that holds no path fails, since a renamed unit would otherwise
# drop out of the table unseen.

proc class_cells {patterns} {
  set cells {}
  foreach pattern $patterns {
    set found [get_cells -quiet $pattern]
    if {$found eq ""} {
      error "no cell matches $pattern"
    }
    lappend cells {*}$found
  }
  return $cells
}

proc class_ports {patterns} {
  set ports {}
  foreach pattern $patterns {
    set found [get_ports -quiet $pattern]
    if {$found eq ""} {
      error "no port matches $pattern"
    }
    lappend ports {*}$found
  }
  return $ports
}

# Flattened register bits by index range, {name low high} a group, since the
# first hop keeps one copy for slices 0 and 1 and one for slices 2 and 3.
proc class_bits {groups} {
  set cells {}
  foreach {name low high} $groups {
    set count 0
    foreach cell [get_cells -quiet ${name}*] {
      set tail [string range [string map {\\ {}} [get_full_name $cell]] [string length $name] end]
      if {[scan $tail {[%d]} index] == 1 && $index >= $low && $index <= $high} {
        lappend cells $cell
        incr count
      }
    }
    if {!$count} {
      error "no cell matches $name\[$low..$high\]"
    }
  }
  return $cells
}

set first_hop_south {
  u_broadcast.data_b1 0 127 u_broadcast.lookup_b1 0 0 u_broadcast.write_b1 0 0 u_broadcast.half_b1 0 0
  u_broadcast.target_b1 0 0 u_broadcast.macro_b1 0 3 u_broadcast.row_b1 0 5 u_broadcast.group_b1 0 11
}
set first_hop_north {
  u_broadcast.data_b1 128 255 u_broadcast.lookup_b1 1 1 u_broadcast.write_b1 1 1 u_broadcast.half_b1 1 1
  u_broadcast.target_b1 1 1 u_broadcast.macro_b1 4 7 u_broadcast.row_b1 6 11 u_broadcast.group_b1 12 23
}

# name, then the arguments that select its paths
set path_classes {
  {key input}                 {-from [class_ports key_*]}
  {broadcast B1, slices 0,1}  {-to [class_bits $first_hop_south]}
  {broadcast B1, slices 2,3}  {-to [class_bits $first_hop_north]}
  {broadcast B2}              {-to [class_cells {u_broadcast.req_*}]}
  {slice input}               {-from [class_cells {u_broadcast.req_*}] -to [class_cells {u_slice*/s1_* u_slice*/write_*}]}
  {slice memory inputs}       {-to [class_cells {u_slice*/g_*u_macro}]}
  {memory read to compare}    {-from [class_cells {u_slice*/g_*u_macro}] -to [class_cells {u_slice*/s3_*}]}
  {rule AND and priority}     {-from [class_cells {u_slice*/s3_*}] -to [class_cells {u_slice*/rsp_*}]}
  {return R1}                 {-from [class_cells {u_slice*/rsp_*}] -to [class_cells {u_return.*_r1*}]}
  {return R2}                 {-to [class_cells {u_return.*_r2*}]}
  {action memory inputs}      {-to [class_cells {u_actions.u_action*.u_macro}]}
  {action read}               {-from [class_cells {u_actions.u_action*.u_macro}]}
  {A2 to output}              {-from [class_cells {u_actions.word_a2*}] -to [class_cells {u_resolve.res_*}]}
  {resolve and SEC-DED}       {-to [class_cells {u_resolve.*}]}
  {ECC counters}              {-to [class_cells {u_registers.*count* u_registers.last_*}]}
  {result output}             {-to [class_ports res_*]}
  {sequencer and tag line}    {-to [class_cells {u_sequencer.* u_tag_line.*}]}
  {bus engine}                {-to [class_cells {u_axi.*}]}
  {bus to core}               {-from [get_clocks clk_axi] -to [get_clocks clk_core]}
  {core to bus}               {-from [get_clocks clk_core] -to [get_clocks clk_axi]}
  {sensor interface}          {-through [get_pins -of_objects [class_cells u_sensor]]}
}

set class_report [open $::env(FLAT_CLASS_REPORT) w]
puts $class_report [format "%-26s %9s  %-50s %s" class "slack ns" startpoint endpoint]
set class_failed 0
foreach {name selection} $path_classes {
  if {[catch {set paths [find_timing_paths -path_delay max -group_path_count 1 {*}[eval "list $selection"]]} message]} {
    puts "flat timing $label classes: FAIL: $name: $message"
    set class_failed 1
    continue
  }
  if {![llength $paths]} {
    puts "flat timing $label classes: FAIL: $name holds no path"
    set class_failed 1
    continue
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $class_report [format "%-26s %+9.3f  %-50s %s" $name [expr {[get_property $path slack] * $to_ns}] $start $end]
}
close $class_report
if {$class_failed} {
  exit 1
}
puts "flat timing $label classes: [expr {[llength $path_classes] / 2}] classes in $::env(FLAT_CLASS_REPORT)"
