source $::env(FLOORPLAN_NUMBERS)

set block [ord::get_db_block]
proc micron {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# slices, mirrored east of the centre so that every rule column faces it;
# place_macro puts the mirrored copies on track
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "acl_slice"} {
    continue
  }
  if {![regexp {^u_slice([0-9])$} [$inst getName] -> slice]} {
    utl::error FLW 141 "slice [$inst getName] has no index"
  }
  place_macro -macro_name [$inst getName] \
    -location [list $::floorplan(slice_x_$slice) $::floorplan(slice_y)] \
    -orientation $::floorplan(slice_orientation_$slice)
  $inst setPlacementStatus FIRM
}

# action memories in two facing pairs, each pair sharing one channel
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_2048x39"} {
    continue
  }
  if {![regexp {u_action([0-9])} [$inst getName] -> action]} {
    utl::error FLW 142 "action memory [$inst getName] has no index"
  }
  place_macro -macro_name [$inst getName] \
    -location [list $::floorplan(action_x_$action) $::floorplan(action_y)] \
    -orientation $::floorplan(action_orientation_$action) -exact
  $inst setPlacementStatus FIRM
}

# sensor above the east pair; its halo cuts the rows around it, and the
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

# The core reset synchronizer sits at the middle of the south band, so that
# its output reaches the four slices and the key spine in equal distances,
# as the clock does from the centre.
set region [odb::dbRegion_create $block reset_core]
$region setRegionType EXCLUSIVE
set middle $::floorplan(middle_x)
odb::dbBox_create $region [micron [expr {$middle - 10}]] 0 [micron [expr {$middle + 10}]] \
  [micron [expr {$::floorplan(south_band) - $::floorplan(halo)}]]
set synchronizer {}
foreach inst [$block getInsts] {
  if {[string match u_reset_core.* [$inst getName]]} {
    $region addInst $inst
    lappend synchronizer $inst
  }
}

# The inverters that synthesis puts on the synchronized reset drive the
# whole reset net, so they join the synchronizer, level by level. Left
# free, the placer put them by the north band, and the reset to the slices
# ran there and back.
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

# The first stage (T1) and the extract selects keep to the south band at
# the centre, by the key pins and the extractors' spine. The claimed row slot
# (row_t1, half_t1) stays with the write sequencer, because the claim is
# decided there from key_valid and the south band only reads it a cycle later. The bus engine,
# staging, register file, sequencer, tag line, action store, resolve and
# sensor logic keep to the north half of the centre, by the result pins.
# The B1 stage keeps to the column between the pairs, between the two.
# Synthesis names only the registers by unit, so a gate goes with them by
# its fan-in cone: it joins an area when every register, memory or port
# that it feeds lies there.
proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}
proc sequential {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]}
}
proc area_of {inst} {
  set name [plain_name $inst]
  set unit [lindex [split $name .] 0]
  if {([string match *_t1* $name] && $unit ne "u_tag_line") || [string match u_registers.g_extract* $name]} {
    return first
  }
  if {[string match u_broadcast.*_b1* $name]} {
    return column
  }
  if {$unit in {u_axi u_registers u_sequencer u_tag_line u_actions u_resolve u_sensor_core u_sensor_side}
      || [[$inst getMaster] getName] in {fakeram7_2048x39 tvsensor}} {
    return centre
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

# areas, clear of each other and of the reset synchronizer's box
set left [micron $::floorplan(centre_x)]
set right [micron [expr {$::floorplan(centre_x) + $::floorplan(centre_width)}]]
set top [micron $::floorplan(die_height)]
set south [micron $::floorplan(south_band)]
set reset_left [micron [expr {$middle - 10}]]
set reset_right [micron [expr {$middle + 10}]]
set reset_top [micron [expr {$::floorplan(south_band) - $::floorplan(halo)}]]
# The first stage's area reaches 21.6 um past the centre's edges: held to the
# centre, its cells piled up at the area's edges, where the key spine leaves
# the centre, and global routing overflowed there.
set reach [micron 21.6]
set boxes(first) [list [list [expr {$left - $reach}] 0 $reset_left $south] [list $reset_right 0 [expr {$right + $reach}] $south] \
  [list $reset_left $reset_top $reset_right $south]]
set boxes(centre) [list [list $left [expr {$top / 2}] $right $top]]
# The B1 stage takes a row half from the staging register, at the centre's
# north half, or the key from the first stage, in the south band. It stands
# in the south half of the column between the pairs, so that the nets that
# cross between the bands run through rows.
set column_left [micron [expr {$::floorplan(action_x_1) + $::floorplan(action_width)}]]
set column_right [micron $::floorplan(action_x_2)]
set boxes(column) [list [list $column_left $south $column_right [expr {$top / 2}]]]
foreach area {first centre column} {
  set regions($area) [odb::dbRegion_create $block area_$area]
  $regions($area) setRegionType INCLUSIVE
  foreach box $boxes($area) {
    odb::dbBox_create $regions($area) {*}$box
  }
}

set counts {first 0 centre 0 column 0}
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
  if {$area in {first centre column}} {
    $regions($area) addInst $inst
    dict incr counts $area
  }
}
utl::report "areas hold [dict get $counts first] cells of the first stage and the extract selects,\
  [dict get $counts column] of the B1 stage and [dict get $counts centre] at the centre"
