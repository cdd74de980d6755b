foreach name {PLACED_ODB PLACED_LIBERTY PLACED_RC PLACED_NETLIST PLACED_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "placed views: FAIL: $name is not set"
    exit 1
  }
}

foreach path $::env(PLACED_LIBERTY) {
  read_liberty $path
}
read_db $::env(PLACED_ODB)
source $::env(PLACED_RC)

file mkdir [file dirname $::env(PLACED_NETLIST)] [file dirname $::env(PLACED_SPEF)]
write_verilog $::env(PLACED_NETLIST)
estimate_parasitics -placement -spef_file $::env(PLACED_SPEF)
