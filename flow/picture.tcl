read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# the supply grid would cover the channels at this scale
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach bterm [$net getBTerms] {
      odb::dbBTerm_destroy $bterm
    }
  }
}

# cells, fences and the clock wiring over the floorplan, without the signal wires
save_image -width $::env(PICTURE_WIDTH) -display_option {{Nets/Signal} false} \
  -display_option {{Nets/Clock} true} $::env(PICTURE_PNG)
