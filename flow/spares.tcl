set block [ord::get_db_block]
set db [ord::get_db]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set units [$block getDbUnitsPerMicron]

# islands by the logic they serve: cell name patterns and the half of the die
if {$::env(DESIGN_NAME) eq "acl_slice"} {
  set islands {
    match_west {s3_match*} west
    match_east {s3_match*} east
    terms_west {s3_rule_word*} west
    terms_east {s3_rule_word*} east
    priority {rsp_* s3_group* s3_valid*} both
    write {write_low* write_high*} both
  }
} else {
  set islands {
    extract {u_broadcast.req_group* u_registers.g_extract*} both
    key_t1 {u_broadcast.key_t1*} both
    key_west {u_broadcast.req_data*} west
    key_east {u_broadcast.req_data*} east
    resolve {u_resolve.res_* u_return.*} both
    ecc {u_actions.word_a2*} both
    axi {u_axi.*} both
    sensor {u_sensor_core.* u_sensor_side.*} both
  }
}

# cells of every island, with tie polarity for their inputs
set mix {
  dff DFFHQNx1_ASAP7_75t_R 4 lo
  nand2 NAND2x1_ASAP7_75t_R 4 hi
  nor2 NOR2x1_ASAP7_75t_R 4 lo
  aoi21 AOI21x1_ASAP7_75t_R 3 hi
  oai21 OAI21x1_ASAP7_75t_R 3 lo
  inv INVx1_ASAP7_75t_R 4 lo
  buf BUFx2_ASAP7_75t_R 3 lo
}

# the port net behind a clock pin, through the buffers and gates on the way
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return $net
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set next NULL
    foreach pin {CLK A} {
      set input [[$driver getInst] findITerm $pin]
      if {$input ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return NULL
}

set ::spare_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set margin [expr {$halo eq "NULL" ? 0 : max([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax])}]
    lappend ::spare_macros [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}

proc covered {x y} {
  foreach box $::spare_macros {
    lassign $box left bottom right top
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
      return 1
    }
  }
  return 0
}

set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isPad] && [$master getType] eq "CORE" && [$inst isPlaced]} {
    lappend logic $inst
  }
}

set created 0
foreach {island patterns side} $islands {
  set anchors {}
  foreach inst $logic {
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set x [lindex [$inst getLocation] 0]
        if {$side eq "both" || ($side eq "west") == ($x < $middle)} {
          lappend anchors $inst
        }
        break
      }
    }
  }
  if {[llength $anchors] == 0} {
    utl::error FLW 141 "spare island $island: no placed cell matches $patterns"
  }

  # The island goes where its cells lie thickest, on an anchor clear of every
  # macro and its halo, since global placement leaves some cells over them.
  set radius [expr {15 * $units}]
  set places [lmap inst $anchors { $inst getLocation }]
  set best -1
  foreach place $places {
    lassign $place x y
    if {[covered $x $y]} {
      continue
    }
    set near 0
    foreach other $places {
      lassign $other other_x other_y
      if {abs($other_x - $x) <= $radius && abs($other_y - $y) <= $radius} {
        incr near
      }
    }
    if {$near > $best} {
      set best $near
      lassign $place origin_x origin_y
    }
  }
  if {$best < 0} {
    utl::error FLW 144 "spare island $island: every cell of it lies on a macro"
  }

  # clock of the registers nearest the island
  set by_distance [lsort -integer -index 0 [lmap inst $anchors {
    lassign [$inst getLocation] x y
    list [expr {abs($x - $origin_x) + abs($y - $origin_y)}] $inst
  }]]
  set votes {}
  set flops 0
  foreach entry $by_distance {
    set clock [[lindex $entry 1] findITerm CLK]
    if {$clock eq "NULL"} {
      continue
    }
    set root [clock_root $clock]
    if {$root ne "NULL"} {
      dict incr votes [$root getName]
      incr flops
    }
    if {$flops == 16} {
      break
    }
  }
  if {$flops == 0} {
    utl::error FLW 142 "spare island $island: no register near it traces to a clock port"
  }
  set clock_net [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]]

  # gates and flops, with their inputs gathered by tie polarity
  set placed {}
  set inputs {lo {} hi {}}
  foreach {kind master count polarity} $mix {
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster $master] spare_${island}_${kind}_$index]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          dict lappend inputs $polarity $iterm
        }
      }
      lappend placed $inst
    }
  }

  # one tie pair for the island
  set ties {}
  foreach {polarity master pin} {lo TIELOx1_ASAP7_75t_R L hi TIEHIx1_ASAP7_75t_R H} {
    set net [odb::dbNet_create $block spare_${island}_$polarity]
    set inst [odb::dbInst_create $block [$db findMaster $master] spare_${island}_tie${polarity}_0]
    [$inst findITerm $pin] connect $net
    foreach iterm [dict get $inputs $polarity] {
      $iterm connect $net
    }
    lappend ties $net
    set placed [linsert $placed 0 $inst]
  }

  # rows of nine from the island's place, for the legalizer to settle
  set x $origin_x
  set y $origin_y
  set column 0
  foreach inst $placed {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
    if {[incr column] == 9} {
      set column 0
      set x $origin_x
      incr y [[$inst getMaster] getHeight]
    }
  }

  # Gates and ties are kept from repair; the flops are not, because the tree
  # builder stops on a dont_touch sink.
  foreach inst $placed {
    if {![string match *_dff_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net $ties {
    $net setDoNotTouch 1
  }
  incr created [llength $placed]
  utl::report [format "spare island %s: %d cells at (%.2f, %.2f) um, by %d cells of %s, clock %s" $island \
    [llength $placed] [expr {double($origin_x) / $units}] [expr {double($origin_y) / $units}] \
    [llength $anchors] [join $patterns " "] [$clock_net getName]]
}

global_connect
set floating 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr floating
      }
    }
  }
}
if {$floating} {
  utl::error FLW 143 "$floating supply pins of spare cells left unconnected"
}
utl::report [format "spare cells: %d, %.2f%% of %d placed logic cells" $created \
  [expr {100.0 * $created / [llength $logic]}] [llength $logic]]
