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

# The renderer has no highlight without a window, so each spare island is
# drawn as an obstruction on M9, which is empty once the grid is gone.
set block [ord::get_db_block]
set islands {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(.+)_[a-z0-9]+_[0-9]+$} [$inst getName] -> island]} {
    set box [$inst getBBox]
    set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $islands $island]} {
      lassign [dict get $islands $island] left bottom right top
      set bounds [list [expr {min($left, [$box xMin])}] [expr {min($bottom, [$box yMin])}] \
        [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}]]
    }
    dict set islands $island $bounds
  }
}
set margin [expr {max(2 * [$block getDbUnitsPerMicron], [[$block getDieArea] dx] / 150)}]
set layer [[ord::get_db_tech] findLayer M9]
dict for {island bounds} $islands {
  lassign $bounds left bottom right top
  odb::dbObstruction_create $block $layer [expr {$left - $margin}] [expr {$bottom - $margin}] \
    [expr {$right + $margin}] [expr {$top + $margin}]
}

# spare cells in use, whose outputs drive a net, are drawn on M8 with a wider margin
set layer [[ord::get_db_tech] findLayer M8]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match *_tie* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set box [$inst getBBox]
      odb::dbObstruction_create $block $layer [expr {[$box xMin] - 2 * $margin}] [expr {[$box yMin] - 2 * $margin}] \
        [expr {[$box xMax] + 2 * $margin}] [expr {[$box yMax] + 2 * $margin}]
      break
    }
  }
}

# cells, fences, spare islands and the clock wiring over the floorplan, without the signal wires
save_image -width $::env(PICTURE_WIDTH) -display_option {{Nets/Signal} false} \
  -display_option {{Nets/Clock} true} $::env(PICTURE_PNG)
