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

# sensor between the pairs; its halo cuts the rows around it, and the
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
foreach inst [$block getInsts] {
  if {[string match u_reset_core.* [$inst getName]]} {
    $region addInst $inst
  }
}
