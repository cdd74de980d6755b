# The memories ask 50 ps of hold on their address and enables at every
# corner, and a first tree of the slice that clocked them with the registers
# left 13 ps at the fast corner. They are clocked 40 ps early, which the tree
# builds as skew. Their read paths gain the same, and the paths into them had
# 188 ps to spare.
set memories [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram7_*"]
if {[llength $memories]} {
  set_clock_latency -40 [get_pins -of_objects $memories -filter "name == clk"]
}

# The sensor asks 0.3 ns of hold on its enable, trim and select inputs at
# every corner, and its own domain launches them. It is clocked up to 500 ps
# early, which takes most of that off hold repair; the 8 ns period has room.
set sensors [get_cells -quiet -hierarchical -filter "ref_name == tvsensor"]
if {[llength $sensors]} {
  set_clock_latency -500 [get_pins -of_objects $sensors -filter "name == CLK"]
}
