# The tree builder and the legalizer do not see where a rail is tapped, so
# a clock buffer can land on the last microns of a rail past its last via
# stack, where its current runs along the rail alone. Every clock cell found
# wholly beyond the outermost stack of a rail it stands on is moved back
# over that stack, and the placement is legalized again.
set block [ord::get_db_block]

# tapped span of every rail, from the grid
set spans [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set rail_layer NULL
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getWireShapeType] eq "FOLLOWPIN"
          && ($rail_layer eq "NULL" || [[$sbox getTechLayer] getRoutingLevel] > [$rail_layer getRoutingLevel])} {
        set rail_layer [$sbox getTechLayer]
      }
    }
  }
  set pieces [dict create]
  set stacks [dict create]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox getWireShapeType] eq "FOLLOWPIN"} {
        if {![$sbox isVia] && [$sbox getTechLayer] eq $rail_layer} {
          dict lappend pieces [expr {([$sbox yMin] + [$sbox yMax]) / 2}] [list [$sbox xMin] [$sbox xMax]]
        }
      } elseif {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        if {[$via getBottomLayer] eq $rail_layer} {
          lassign [$sbox getViaXY] x y
          dict lappend stacks $y $x
        }
      }
    }
  }

  # pieces that touch form one rail
  dict for {y list} $pieces {
    set merged {}
    foreach piece [lsort -integer -index 0 $list] {
      lassign $piece x0 x1
      if {[llength $merged] && $x0 <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max([lindex $merged end 1], $x1)}]
      } else {
        lappend merged [list $x0 $x1]
      }
    }
    set taps [expr {[dict exists $stacks $y] ? [lsort -integer [dict get $stacks $y]] : {}}]
    foreach piece $merged {
      lassign $piece x0 x1
      set own [lmap tap $taps {expr {$tap >= $x0 && $tap <= $x1 ? $tap : [continue]}}]
      dict lappend spans $y [list $x0 $x1 [lindex $own 0] [lindex $own end]]
    }
  }
}

# the stack that a cell stands beyond, "none" on a rail without one
proc rail_stub_stack {spans inst} {
  set box [$inst getBBox]
  foreach y [list [$box yMin] [$box yMax]] {
    if {![dict exists $spans $y]} {
      continue
    }
    foreach span [dict get $spans $y] {
      lassign $span x0 x1 first last
      if {[$box xMax] <= $x0 || [$box xMin] >= $x1} {
        continue
      }
      if {$first eq ""} {
        return none
      }
      if {[$box xMin] > $last} {
        return $last
      }
      if {[$box xMax] < $first} {
        return $first
      }
    }
  }
  return ""
}

set clock_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      lappend clock_cells $inst
      break
    }
  }
}

# Each cell is centred over the stack and legalized, in up to three rounds
# for the few that the legalizer pushes back onto a stub.
set moved 0
for {set round 0} {$round < 3} {incr round} {
  set stranded {}
  foreach inst $clock_cells {
    set stack [rail_stub_stack $spans $inst]
    if {$stack eq "" || $stack eq "none"} {
      continue
    }
    set box [$inst getBBox]
    set x [$box xMin]
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMin] == [$box yMin] && [$row_box xMin] <= $stack && [$row_box xMax] >= $stack} {
        set step [[$row getSite] getWidth]
        set x [expr {$stack - [[$inst getMaster] getWidth] / 2}]
        set x [expr {[$row_box xMin] + ($x - [$row_box xMin]) / $step * $step}]
        break
      }
    }
    $inst setLocation $x [$box yMin]
    lappend stranded $inst
  }
  if {![llength $stranded]} {
    break
  }
  incr moved [llength $stranded]
  detailed_placement
}
set left [llength [lmap inst $clock_cells {expr {[rail_stub_stack $spans $inst] ne "" ? $inst : [continue]}}]]
utl::info FLW 175 "$moved moves of clock cells off rail stubs, [llength $clock_cells] clock cells, $left left on stubs"
if {$left} {
  utl::warn FLW 176 "$left clock cells stand beyond the last via stack of a rail"
}
check_placement -verbose
