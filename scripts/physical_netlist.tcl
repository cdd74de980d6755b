foreach variable {NETLIST_LEFS NETLIST_DEF NETLIST_OUT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "physical netlist: FAIL: $variable is not set"
    exit 1
  }
}
foreach path [concat $::env(NETLIST_LEFS) $::env(NETLIST_DEF)] {
  if {![file readable $path]} {
    puts "physical netlist: FAIL: cannot read $path"
    exit 1
  }
}

foreach lef $::env(NETLIST_LEFS) {
  read_lef $lef
}
read_def $::env(NETLIST_DEF)

# every instance is kept, fill, taps and decaps with their supply pins
write_verilog -include_pwr_gnd $::env(NETLIST_OUT)
puts "physical netlist: wrote $::env(NETLIST_OUT)"
