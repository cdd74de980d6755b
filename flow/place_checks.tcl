source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

set out $::env(PLACE_CHECK_DIR)
file delete $out/checks.txt
set failures 0
set lines {}
proc verdict {name failed detail} {
  upvar failures failures lines lines
  set state [expr {$failed ? "FAIL" : "pass"}]
  lappend lines "place check $name: $state $detail"
  if {$failed} {
    incr failures
  }
}

# The canonical SDC of the flow drops what matched nothing, so the source
# file is read again with every pattern of every query tried alone.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename $query ::counted_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set flags {}
    set patterns {}
    set alone 1
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      if {$word in {-filter -of_objects}} {
        lappend flags $word [lindex $args [incr index]]
        set alone 0
      } elseif {[string match -* $word]} {
        lappend flags $word
      } else {
        lappend patterns {*}$word
      }
    }
    if {$alone && "-quiet" ni $flags} {
      foreach pattern $patterns {
        if {[llength [::counted_QUERY {*}$flags -quiet $pattern]] == 0} {
          lappend ::sdc_misses "QUERY $pattern"
        }
      }
    }
    ::counted_QUERY {*}$args
  }]
}
set ::sdc_misses {}
read_sdc $::env(CHECK_SDC_FILE)
foreach query $queries {
  rename ::$query {}
  rename ::counted_$query ::$query
}
verdict sdc_matches [llength $::sdc_misses] "([llength $::sdc_misses] queries match nothing) [join $::sdc_misses {; }]"

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# endpoints without a constraint
check_setup -verbose -unconstrained_endpoints > $out/unconstrained.txt
set text [read [set handle [open $out/unconstrained.txt]]]
close $handle
set unconstrained 0
regexp {([0-9]+) unconstrained endpoints?} $text -> unconstrained
verdict unconstrained_endpoints [expr {$unconstrained > 0}] "($unconstrained)"

# macros: placed, fixed, inside the core, on the grid, apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
set bad {}
set macros [lsearch -all -inline -exact -not [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : ""}
}] ""]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend bad "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad "$name leaves the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend bad "$name is off the manufacturing grid"
  }
  foreach other $macros {
    set with [$other getBBox]
    if {[$other getName] <= $name} {
      continue
    }
    set width [expr {min([$box xMax], [$with xMax]) - max([$box xMin], [$with xMin])}]
    set height [expr {min([$box yMax], [$with yMax]) - max([$box yMin], [$with yMin])}]
    if {$width > 0 && $height > 0} {
      lappend bad "$name overlaps [$other getName]"
    }
  }
}
verdict macros [llength $bad] "([llength $macros] macros) [join $bad {; }]"

# cells legal in their rows
set illegal [catch {check_placement -verbose -report_file_name $out/placement.rpt} message]
verdict legal_cells $illegal [expr {$illegal ? $message : ""}]

# every supply pin on a supply net, and each net one connected grid
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supply_pins [llength $floating] "([llength $floating] unconnected) [join [lrange $floating 0 9] {; }]"
foreach net {VDD VSS} {
  set broken [catch {check_power_grid -net $net -error_file $out/grid_$net.rpt} message]
  verdict grid_$net $broken [expr {$broken ? $message : ""}]
}

# placed timing at the slow corner, hold at the fast one
report_worst_slack -max -digits 1 > $out/timing.txt
report_tns -max -digits 1 >> $out/timing.txt
report_worst_slack -min -digits 1 >> $out/timing.txt
report_tns -min -digits 1 >> $out/timing.txt
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pin} -digits 1 > $out/worst_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $out/hold_paths.txt
report_design_area >> $out/timing.txt

# the layout tool's own reports: paths near failing, by register, and its
# congestion estimate, which is reported and not held to a limit
source $::env(PLACE_REPORTS_TCL)

write_def $out/placed.def

# netlist for the equivalence check, without taps and other physical-only cells
write_verilog -remove_cells [find_physical_only_masters] $out/placed.v

set handle [open $out/checks.txt w]
puts $handle [join $lines \n]
close $handle
if {$failures} {
  utl::error FLW 131 "$failures placement checks failed"
}
