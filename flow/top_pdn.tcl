# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps up to M7 for the bands and the centre, then the M8 and M9
# mesh that the bumps feed
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# The four slices draw about 270 mW through M7 and M8, which cost 0.4 ohm a
# square, and the south band packs its registers and hold buffers under the
# M5 and M6 straps. At pitches of 10.8 and 21.6 um the drop reached 1.54% at
# the sensor and then 1.56% in the south band, against 1.5%, so every core
# strap up to M7 runs at the slices' pitch of 5.4 um, and M8 and M9 at 10.8.
# M7 carries few signals and M8 and M9 none.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# vias above M6 at the spacing the deck asks for, not pdngen's default
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices: their M6 supply pins meet the M7 straps that cross them
define_pdn_grid -name slices -macro -cells acl_slice -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# action memories: M4 supply bars under the M5 straps
define_pdn_grid -name actions -macro -cells fakeram7_2048x39 -voltage_domains CORE -halo 2.0
add_pdn_connect -grid actions -layers {M4 M5}

# sensor: its own M8 pair straight down to its M7 pins, clear of the core
# straps below M8 so that nothing crosses its M6 signal pins
define_pdn_grid -name sensor -macro -cells tvsensor -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid sensor -layer M8 -width 1.6 -spacing 4.0 -pitch 24.0 -offset 8.0
add_pdn_connect -grid sensor -layers {M7 M8}
add_pdn_connect -grid sensor -layers {M8 M9} -cut_pitch 0.114

# A halo ends the rows, and with them the M1 and M2 rails, wherever it
# lies, often some microns past the last via stack of a rail. A strong
# driver on such a stub drew the drop to 1.47% in release 1.2 (Static drop
# of the top at the sensor's halo). Every rail that a macro or its halo cuts
# is therefore carried on in M2 to the next M5 strap of its net and joined
# to it by a copy of its net's via stack. Where that strap lies over the
# macro, a short strap pair is laid in the halo on the grid's own spacing
# and joined to the M6 straps that cross it. The stock flow runs pdngen
# after this script, so the rails are mended when it returns.
proc rail_hits_macro {macros x0 x1 y0 y1} {
  if {$x0 > $x1} {
    lassign [list $x0 $x1] x1 x0
  }
  foreach macro $macros {
    lassign $macro name mx0 my0 mx1 my1
    if {$x0 < $mx1 && $x1 > $mx0 && $y0 < $my1 && $y1 > $my0} {
      return 1
    }
  }
  return 0
}

proc copy_stack {swire stack origin x y} {
  set dx [expr {$x - [lindex $origin 0]}]
  set dy [expr {$y - [lindex $origin 1]}]
  foreach sbox $stack {
    if {[$sbox isVia]} {
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      lassign [$sbox getViaXY] vx vy
      odb::dbSBox_create $swire $via [expr {$vx + $dx}] [expr {$vy + $dy}] [$sbox getWireShapeType]
    } else {
      odb::dbSBox_create $swire [$sbox getTechLayer] [expr {[$sbox xMin] + $dx}] [expr {[$sbox yMin] + $dy}] \
        [expr {[$sbox xMax] + $dx}] [expr {[$sbox yMax] + $dy}] [$sbox getWireShapeType]
    }
  }
}

proc extend_rail {swire layer rail end reach} {
  lassign $rail y x0 x1 y0 y1
  odb::dbSBox_create $swire $layer [expr {min($end, $reach)}] $y0 [expr {max($end, $reach)}] $y1 FOLLOWPIN
}

proc mend_rail_ends {call args} {
  if {[regexp -- {-(reset|ripup|report_only|check_only)\M} $call]} {
    return
  }
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # rails, via stacks and straps of each supply net
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} || [llength [$net getSWires]] == 0} {
      continue
    }
    set name [$net getName]
    lappend nets $name
    set swire($name) [lindex [$net getSWires] 0]
    set rail_level 0
    foreach sbox [$swire($name) getWires] {
      if {![$sbox isVia] && [$sbox getWireShapeType] eq "FOLLOWPIN"
          && [[$sbox getTechLayer] getRoutingLevel] > $rail_level} {
        set rail_level [[$sbox getTechLayer] getRoutingLevel]
        set rail_layer($name) [$sbox getTechLayer]
      }
    }
    set rails($name) {}
    set points($name) [dict create]
    set stacks($name) [dict create]
    set straps($name) {}
    foreach sbox [$swire($name) getWires] {
      set shape [$sbox getWireShapeType]
      if {[$sbox isVia]} {
        if {$shape eq "FOLLOWPIN"} {
          continue
        }
        lassign [$sbox getViaXY] x y
        dict lappend points($name) "$x $y" $sbox
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        if {[$via getBottomLayer] eq $rail_layer($name)} {
          dict lappend stacks($name) $y $x
        }
      } elseif {$shape eq "FOLLOWPIN"} {
        if {[$sbox getTechLayer] eq $rail_layer($name)} {
          lappend rails($name) [list [expr {([$sbox yMin] + [$sbox yMax]) / 2}] [$sbox xMin] [$sbox xMax] \
            [$sbox yMin] [$sbox yMax]]
        }
      } elseif {$shape eq "DRCFILL"} {
        dict lappend points($name) \
          "[expr {([$sbox xMin] + [$sbox xMax]) / 2}] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]" $sbox
      } elseif {$shape eq "STRIPE"} {
        lappend straps($name) [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
    if {[dict size $stacks($name)] == 0} {
      utl::warn FLW 170 "supply net $name has no via stack on its rails"
      return
    }

    # the first stack is the net's template, and its top via names the strap layer
    set y [lindex [dict keys $stacks($name)] 0]
    set x [lindex [dict get $stacks($name) $y] 0]
    set stack($name) [dict get $points($name) "$x $y"]
    set origin($name) [list $x $y]
    set top_level 0
    foreach sbox $stack($name) {
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        if {[[$via getTopLayer] getRoutingLevel] > $top_level} {
          set top_level [[$via getTopLayer] getRoutingLevel]
          set strap_layer($name) [[$via getTopLayer] getName]
          set strap_width($name) [expr {[$sbox xMax] - [$sbox xMin]}]
        }
      }
    }

    # the via from the strap layer to the one above
    set upper_via($name) NULL
    foreach sbox [$swire($name) getWires] {
      if {[$sbox isVia] && [$sbox getBlockVia] ne "NULL"
          && [[[$sbox getBlockVia] getBottomLayer] getName] eq $strap_layer($name)} {
        set upper_via($name) [$sbox getBlockVia]
        set upper_layer($name) [[[$sbox getBlockVia] getTopLayer] getName]
        break
      }
    }
  }

  # ends that a macro or its halo cuts short of a stack
  set carried 0
  set stranded {}
  foreach name $nets {
    set width $strap_width($name)
    foreach rail $rails($name) {
      lassign $rail y x0 x1 y0 y1
      set taps {}
      if {[dict exists $stacks($name) $y]} {
        foreach tap [dict get $stacks($name) $y] {
          if {$tap >= $x0 && $tap <= $x1} {
            lappend taps $tap
          }
        }
      }
      set taps [lsort -integer $taps]
      foreach side {west east} end [list $x0 $x1] edge [list [$core xMin] [$core xMax]] {
        if {$end == $edge} {
          continue
        }
        set last [expr {$side eq "west" ? [lindex $taps 0] : [lindex $taps end]}]
        if {$last ne "" && abs($end - $last) <= $width} {
          continue
        }
        set target ""
        foreach strap $straps($name) {
          lassign $strap layer sx0 sy0 sx1 sy1
          if {$layer ne $strap_layer($name) || $sy0 > $y || $sy1 < $y || $sy1 - $sy0 < $sx1 - $sx0} {
            continue
          }
          set centre [expr {($sx0 + $sx1) / 2}]
          if {$side eq "east" && $centre > $end && ($target eq "" || $centre < $target)} {
            set target $centre
          } elseif {$side eq "west" && $centre < $end && ($target eq "" || $centre > $target)} {
            set target $centre
          }
        }
        if {$target ne ""} {
          set reach [expr {$side eq "east" ? $target + $width / 2 : $target - $width / 2}]
          if {![rail_hits_macro $macros $end $reach $y0 $y1]} {
            extend_rail $swire($name) $rail_layer($name) $rail $end $reach
            copy_stack $swire($name) $stack($name) $origin($name) $target $y
            incr carried
            continue
          }
        }
        lappend stranded [list $side $end $name $rail $last]
      }
    }
  }
  utl::info FLW 171 "$carried rail ends carried on to the next strap"

  # Where the next strap lies over the macro, each net gets a strap in the
  # halo for every run of neighbouring rails, in the order and at the spacing
  # of the nets' own straps inside the rows.
  set groups [dict create]
  foreach item $stranded {
    lassign $item side end name rail last
    dict lappend groups "$side $end" [list $name $rail $last]
  }
  set laid 0
  dict for {key members} $groups {
    lassign $key side end
    set inward [dict create]
    foreach member $members {
      lassign $member name rail last
      if {$last ne "" && (![dict exists $inward $name]
          || ($side eq "east" && $last > [dict get $inward $name])
          || ($side eq "west" && $last < [dict get $inward $name]))} {
        dict set inward $name $last
      }
    }
    if {[dict size $inward] == 0} {
      utl::warn FLW 172 "rails ending at x [expr {$end / 1000.0}] have no via stack to follow"
      continue
    }
    set low [tcl::mathfunc::min {*}[dict values $inward]]
    set high [tcl::mathfunc::max {*}[dict values $inward]]
    foreach name [dict keys $inward] {
      set width $strap_width($name)
      set offset [expr {$side eq "east" ? [dict get $inward $name] - $low : $high - [dict get $inward $name]}]
      set centre [expr {$side eq "east" ? $end + $width / 2 + $offset : $end - $width / 2 - $offset}]
      set reach [expr {$side eq "east" ? $centre + $width / 2 : $centre - $width / 2}]
      set own [lsort -integer -index 0 [lmap member $members {
        expr {[lindex $member 0] eq $name ? [lindex $member 1] : [continue]}}]]

      # one strap a run of neighbouring rails
      set runs {}
      set run {}
      foreach rail $own {
        if {[llength $run] && [lindex $rail 0] - [lindex $run end 0] > 2 * $row_height} {
          lappend runs $run
          set run {}
        }
        lappend run $rail
      }
      lappend runs $run

      set layer [$tech findLayer $strap_layer($name)]
      set spacing [$layer getSpacing]
      foreach run $runs {
        set bottom [expr {[lindex $run 0 0] - $width / 2}]
        set top [expr {[lindex $run end 0] + $width / 2}]
        set crossings {}
        foreach strap $straps($name) {
          lassign $strap strap_name sx0 sy0 sx1 sy1
          set middle [expr {($sy0 + $sy1) / 2}]
          if {$upper_via($name) ne "NULL" && $strap_name eq $upper_layer($name) && $sx0 <= $centre - $width / 2
              && $sx1 >= $centre + $width / 2 && $middle >= $bottom && $middle <= $top} {
            lappend crossings $middle
            set bottom [expr {min($bottom, $sy0)}]
            set top [expr {max($top, $sy1)}]
          }
        }
        set x0 [expr {$centre - $width / 2}]
        set x1 [expr {$centre + $width / 2}]
        if {![llength $crossings] || [rail_hits_macro $macros [expr {$x0 - $spacing}] [expr {$x1 + $spacing}] \
              [expr {$bottom - $spacing}] [expr {$top + $spacing}]]} {
          utl::warn FLW 173 "no strap of $name fits beside the rails ending at x [expr {$end / 1000.0}]\
            from y [expr {[lindex $run 0 0] / 1000.0}]"
          continue
        }
        odb::dbSBox_create $swire($name) $layer $x0 $bottom $x1 $top STRIPE
        foreach middle $crossings {
          odb::dbSBox_create $swire($name) $upper_via($name) $centre $middle STRIPE
        }
        foreach rail $run {
          extend_rail $swire($name) $rail_layer($name) $rail $end $reach
          copy_stack $swire($name) $stack($name) $origin($name) $centre [lindex $rail 0]
        }
        incr laid
      }
    }
  }
  utl::info FLW 174 "$laid straps laid in the halos for [llength $stranded] rail ends"
}

trace add execution pdngen leave mend_rail_ends
