source $::env(FLOORPLAN_NUMBERS)

set pitch $::floorplan(macro_pitch)

# entry e stands in the first column with room, counted from the south
proc entry_place {entry} {
  set first 0
  set column 0
  foreach count $::floorplan(entry_columns) {
    if {$entry < $first + $count} {
      set row [expr {$entry - $first}]
      set x $::floorplan(entry_x_$column)
      set y [expr {$::floorplan(entry_y) + $row * $::floorplan(macro_pitch)}]
      return [list $x $y $::floorplan(entry_orientation_$column)]
    }
    incr first $count
    incr column
  }
  utl::error FLW 111 "entry $entry has no column"
}

# entry and rule memories
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
    continue
  }
  set name [$inst getName]
  if {[regexp {g_entry\\?\[([0-9]+)\\?\]} $name -> entry]} {
    lassign [entry_place $entry] x y orientation
  } elseif {[regexp {g_rule\\?\[([0-9]+)\\?\]} $name -> rule]} {
    set x $::floorplan(rule_x)
    set y [expr {$::floorplan(rule_y) + $rule * $pitch}]
    set orientation $::floorplan(rule_orientation)
  } else {
    utl::error FLW 112 "memory $name is neither an entry nor a rule memory"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  incr placed
}

set expected [expr {$::floorplan(entries) + $::floorplan(rule_macros)}]
if {$placed != $expected} {
  utl::error FLW 113 "placed $placed memories, expected $expected"
}
