source $::env(FLOORPLAN_NUMBERS)

set block [ord::get_db_block]
proc micron {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# slices in two rows of two, the west column mirrored so that every
# request and clock pin lies towards the centre
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "acl_slice"} {
    continue
  }
  if {![regexp {^u_slice([0-9])$} [$inst getName] -> slice]} {
    utl::error FLW 141 "slice [$inst getName] has no index"
  }
  place_macro -macro_name [$inst getName] \
    -location [list $::floorplan(slice_x_$slice) $::floorplan(slice_y_$slice)] \
    -orientation $::floorplan(slice_orientation_$slice)
  $inst setPlacementStatus FIRM
}

# action memories in two facing pairs, south and north of the middle band
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_2048x39"} {
    continue
  }
  if {![regexp {u_action([0-9])} [$inst getName] -> action]} {
    utl::error FLW 142 "action memory [$inst getName] has no index"
  }
  place_macro -macro_name [$inst getName] \
    -location [list $::floorplan(action_x_$action) $::floorplan(action_y_$action)] \
    -orientation $::floorplan(action_orientation_$action) -exact
  $inst setPlacementStatus FIRM
}

# sensor on the middle band; its halo cuts the rows around it, and the
# blockage keeps cells off what rows remain
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tvsensor"} {
    continue
  }
  place_macro -macro_name [$inst getName] -location [list $::floorplan(sensor_x) $::floorplan(sensor_y)] \
    -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set halo [micron $::floorplan(sensor_halo)]
  odb::dbBox_create $inst $halo $halo $halo $halo
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# The core reset synchronizer sits on the middle band in the lane between
# the pairs, the middle of the four slices and the two ends of the centre.
# In the row column it stood 60 um from the north-west slice's reset pin,
# and its reset came there 5 ps earlier at FF than the slice's budget allows.
set region [odb::dbRegion_create $block reset_core]
$region setRegionType EXCLUSIVE
set reset_x [expr {$::floorplan(lane_x) + $::floorplan(pair_width) / 2}]
set reset_box [list [micron [expr {$reset_x - 15}]] [micron [expr {$::floorplan(middle_band_y) + $::floorplan(halo)}]] \
  [micron [expr {$reset_x + 15}]] [micron [expr {$::floorplan(north_row_y) - $::floorplan(halo)}]]]
odb::dbBox_create $region {*}$reset_box
set synchronizer {}
foreach inst [$block getInsts] {
  if {[string match u_reset_core.* [$inst getName]]} {
    $region addInst $inst
    lappend synchronizer $inst
  }
}

# the inverters that synthesis puts on the synchronized reset join it
set queue $synchronizer
while {[llength $queue]} {
  set queue [lassign $queue inst]
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [set net [$output getNet]] eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      set gate [$load getInst]
      if {[$load isInputSignal] && [regexp {^(INV|BUF)} [[$gate getMaster] getName]]
          && [$gate getRegion] eq "NULL"} {
        $region addInst $gate
        lappend queue $gate
      }
    }
  }
}

# Areas that steer global placement. The first stage with the claimed row
# slot, which selects between key and row for 128 bits, the write sequencer
# that claims the slot from key_valid, the extract selects and the south
# row's first hop keep to the south band by the key pins. The sequencer's
# action word and index, which feed the action memories, are left free. The
# north row's first hop stands in the row column between the south and
# middle bands, halving the hop from the key pins to the north row. Every
# slice's group is extracted in the south band: with the north row's groups
# registered in the row column, their 128-bit multiplexers followed them there
# and over-filled the column's routing. The bus engine and the register
# file's response stand in the row column by the middle band, halfway between
# the extract selects in the south band and the counters at the north end,
# which its reads and writes reach. The staging register stands in the south
# band east of the key pins, by the first stage's multiplexer that reads it:
# west of them, its 256 bits crossed the band's key and request wires where
# they leave for the south-west slice, and global routing overflowed there. The
# resolve, the action word and ECC registers and the output registers keep
# to the north end, by the result pins. A gate joins an area when every
# register, memory or port that it feeds lies there.
proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}
proc sequential {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]}
}
# The first hop's registers are flattened by synthesis: lookup, write, half
# and target have one bit a side, macro four, row six and data 128.
proc b1_side {name} {
  if {[regexp {^u_broadcast\.(lookup|write|half|target)_b1\[([0-9]+)\]} $name -> field bit]} {
    return $bit
  }
  foreach {field width} {macro 4 row 6 data 128} {
    if {[regexp "^u_broadcast\\.${field}_b1\\\[(\[0-9\]+)\\\]" $name -> bit]} {
      return [expr {$bit / $width}]
    }
  }
  return ""
}
proc area_of {inst} {
  set name [plain_name $inst]
  set unit [lindex [split $name .] 0]
  set side [b1_side $name]
  if {$side eq "1"} {
    return column
  }
  if {$side eq "0" || [string match *_t1* $name]
      || [string match u_registers.g_extract* $name] || [string match u_broadcast.group_b1* $name]} {
    return first
  }
  if {[string match u_axi.g_staging* $name]} {
    return staging
  }
  if {$unit eq "u_sequencer" && ![regexp {^u_sequencer\.(action_word|index)} $name]} {
    return first
  }
  if {$unit eq "u_axi" || [string match u_registers.response_* $name] || [string match u_registers.ack* $name]} {
    return bus
  }
  if {$unit eq "u_resolve" || [string match u_actions.word_a2* $name] || [string match u_actions.index_a2* $name]
      || [string match u_registers.*_count* $name] || [string match u_registers.last_* $name]} {
    return north
  }
  return ""
}

# mark the fan-in cone of an endpoint with its area, through gates only
proc mark_cone {endpoint area} {
  set queue [list $endpoint]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set gate [$driver getInst]
        set name [$gate getName]
        if {[sequential $gate] || [dict exists $seen $name]} {
          continue
        }
        dict set seen $name 1
        dict set ::feeds($name) $area 1
        lappend queue $gate
      }
    }
  }
}

array set ::feeds {}
foreach inst [$block getInsts] {
  if {[sequential $inst]} {
    set area [area_of $inst]
    mark_cone $inst [expr {$area eq "" ? "free" : $area}]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [set net [$bterm getNet]] ne "NULL"} {
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && ![sequential [$driver getInst]]} {
        dict set ::feeds([[$driver getInst] getName]) free 1
        mark_cone [$driver getInst] free
      }
    }
  }
}

set column_left [micron $::floorplan(row_column_x)]
set column_right [micron $::floorplan(lane_x)]
set south [micron $::floorplan(south_band)]
set middle [micron $::floorplan(middle_band_y)]
set north_band [micron $::floorplan(north_band_y)]
set top [micron $::floorplan(die_height)]
set reach [micron 43.2]
set boxes(first) [list [list [expr {$column_left - $reach}] 0 [expr {[micron $::floorplan(slice_x_1)] + $reach}] $south]]
set boxes(column) [list [list $column_left $south $column_right $middle]]
set boxes(north) [list [list $column_left [micron $::floorplan(action_y_2)] $column_right $north_band] \
  [list [expr {$column_left - 2 * $reach}] $north_band $column_right $top]]
set boxes(staging) [list [list [micron $::floorplan(lane_x)] 0 [expr {[micron $::floorplan(slice_x_1)] + $reach}] $south]]
set boxes(bus) [list [list $column_left [micron [expr {$::floorplan(middle_band_y) - 60}]] $column_right \
  [micron [expr {$::floorplan(north_row_y) + 60}]]]]
foreach area {first staging column bus north} {
  set regions($area) [odb::dbRegion_create $block area_$area]
  $regions($area) setRegionType INCLUSIVE
  foreach box $boxes($area) {
    odb::dbBox_create $regions($area) {*}$box
  }
}

set counts {first 0 staging 0 column 0 bus 0 north 0}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getRegion] ne "NULL"} {
    continue
  }
  set name [$inst getName]
  if {[sequential $inst]} {
    set area [area_of $inst]
  } elseif {[info exists ::feeds($name)] && [dict size $::feeds($name)] == 1} {
    set area [lindex [dict keys $::feeds($name)] 0]
  } else {
    continue
  }
  if {$area in {first staging column bus north}} {
    $regions($area) addInst $inst
    dict incr counts $area
  }
}
utl::report "areas hold [dict get $counts first] cells of the first stage and the south first hop,\
  [dict get $counts staging] of the staging register, [dict get $counts column] of the north first hop, [dict get $counts bus] of the bus engine\
  and [dict get $counts north] at the north end"
