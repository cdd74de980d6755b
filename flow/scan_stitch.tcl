set block [ord::get_db_block]

# registers on each clock, traced from the port through buffers, inverters and clock gates
proc clock_flops {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set flops {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "CLK"} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|INV|ICG|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $flops
}

# a serpentine through the flops of one chain, in strips of rows from the south
proc serpentine {flops} {
  set strip [expr {5.4 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set order {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $strip)}]
    lappend order [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  lmap entry [lsort -index 1 -integer [lsort -index 0 -integer $order]] { lindex $entry 2 }
}

# the first stage of a synchronizer may go metastable, so no chain ends on it
proc keep_off_end {chain} {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match *u_stage1 [[lindex $chain $index] getName]]} {
      break
    }
  }
  if {$index < $last && $index >= 0} {
    set keep [lindex $chain $index]
    set chain [lreplace $chain $index $index]
    lappend chain $keep
  }
  return $chain
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# hand scan_out from its constant driver to the last flop of the chain
proc drive_scan_out {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old eq "NULL" || [llength [$old getBTerms]] > 0} {
    return
  }
  foreach iterm [$old getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$old getITerms]] == 0} {
    odb::dbNet_destroy $old
  }
}

# one loop through the flops, east along the south half and back along the north half
proc loop {flops} {
  set middle [expr {([[[ord::get_db_block] getDieArea] yMin] + [[[ord::get_db_block] getDieArea] yMax]) / 2}]
  set south {}
  set north {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    if {$y < $middle} {
      lappend south [list $x $inst]
    } else {
      lappend north [list $x $inst]
    }
  }
  concat [lmap entry [lsort -integer -index 0 $south] { lindex $entry 1 }] \
    [lmap entry [lsort -integer -decreasing -index 0 $north] { lindex $entry 1 }]
}

proc pin_distance {first second} {
  set one [[[ord::get_db_block] findBTerm $first] getBBox]
  set two [[[ord::get_db_block] findBTerm $second] getBBox]
  expr {abs([$one xMin] - [$two xMin]) + abs([$one yMin] - [$two yMin])}
}

# Where a chain's input and output pins lie apart, the domain is cut west to
# east into runs that climb from south to north. Where they lie together, the
# chains are dealt in turn from one loop, so that each starts and ends by its pins.
set stitched 0
foreach domain $::env(SCAN_CHAINS) {
  lassign [split $domain =] clock numbers
  set chains [split $numbers ,]
  set flops [clock_flops $clock]
  set first [lindex $chains 0]
  set die [[ord::get_db_block] getDieArea]
  set apart [expr {[pin_distance scan_in\[$first\] scan_out\[$first\]] > max([$die dx], [$die dy]) / 2}]

  set members {}
  if {$apart} {
    set by_x [lmap inst $flops { list [lindex [$inst getLocation] 0] $inst }]
    set flops [lmap entry [lsort -integer -index 0 $by_x] { lindex $entry 1 }]
    set share [expr {double([llength $flops]) / [llength $chains]}]
    foreach chain $chains {
      set index [lsearch $chains $chain]
      set run [lrange $flops [expr {int(round($index * $share))}] [expr {int(round(($index + 1) * $share)) - 1}]]
      dict set members $chain [serpentine $run]
    }
  } else {
    set index 0
    foreach inst [loop $flops] {
      dict lappend members [lindex $chains [expr {$index % [llength $chains]}]] $inst
      incr index
    }
  }

  foreach chain $chains {
    set order [keep_off_end [dict get $members $chain]]
    set net [port_net scan_in\[$chain\]]
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [output_net $inst]
    }
    drive_scan_out scan_out\[$chain\] $net
    utl::report "scan chain $chain: $clock, [llength $order] flops"
    incr stitched [llength $order]
  }
}

# every scan flop must be on a chain
set all [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] SDFH*]]
if {$stitched != $all} {
  utl::error FLW 121 "stitched $stitched of $all scan flops; the rest are on no traced clock"
}
