proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "patch timing: FAIL: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc readable {path} {
  if {![file readable $path]} {
    puts "patch timing: FAIL: cannot read $path"
    exit 1
  }
  return $path
}

set corner [setting PATCH_CORNER]
set top [setting PATCH_TOP]

foreach path [setting PATCH_LIBERTY] {
  read_liberty [readable $path]
}
read_verilog [readable [setting PATCH_NETLIST]]
link_design $top
set nets [get_nets -quiet [setting PATCH_NETS]]
if {![llength $nets]} {
  puts "patch timing $corner: FAIL: no net matches [setting PATCH_NETS]"
  exit 1
}
foreach path [setting PATCH_SDC] {
  read_sdc [readable $path]
}
set_propagated_clock [all_clocks]
read_spef [readable [setting PATCH_SPEF]]

# The worst path through each net that the patch made. Sign-off times the
# whole level; these paths run between registers, so no port budget enters.
set failed 0
foreach net $nets {
  set name [get_full_name $net]
  set figures {}
  foreach {kind delay} {setup max hold min} {
    set path [lindex [find_timing_paths -through $net -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
      puts "patch timing $corner: FAIL: no timed $kind path through $name"
      set failed 1
      continue
    }
    set slack [get_property $path slack]
    lappend figures [format "%s %+.1f ps" $kind $slack]
    if {$slack < 0} {
      set failed 1
    }
  }
  puts "patch timing $corner: $name [join $figures {, }]"
}
puts "patch timing $corner: [expr {$failed ? {FAIL} : {PASS}}]"
exit $failed
