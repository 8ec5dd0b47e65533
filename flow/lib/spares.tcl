# SPARE CELLS
# Islands of a fixed mix, placed after global placement among the registers of
# each region in proportion to their count. Inputs are tied to the island's own
# tie cell and outputs left open. A spare is named
# spare_REGION_ISLAND_KIND_INDEX, its tie cell spare_REGION_ISLAND_tie, and
# the region's clock gate spare_REGION_0_clock_gate_0.

# Registers of a region, clock gates aside: the members of its placement
# group, or for a unit with no group, the registers whose names match its
# pattern.
proc spare_region_registers {name pattern} {
  set block [ord::get_db_block]
  set registers {}
  set group [$block findGroup $name]
  set members [expr {$group ne "NULL" ? [$group getInsts] : [$block getInsts]}]
  foreach inst $members {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match *dlclkp* [$master getName]]} {
      continue
    }
    if {$group ne "NULL" || [regexp $pattern [$inst getName]]} {
      lappend registers $inst
    }
  }
  return $registers
}

# Boxes that no island may touch: the macros with their halo and margin, the
# placement blockages over the channels, and a band along each die edge that
# holds the pins.
proc spare_keepouts {macro_margin edge_band} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  set margin [expr {round($macro_margin * $dbu)}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set die [$block getDieArea]
  set band [expr {round($edge_band * $dbu)}]
  lappend boxes [list [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $band}]]
  lappend boxes [list [$die xMin] [expr {[$die yMax] - $band}] [$die xMax] [$die yMax]]
  lappend boxes [list [$die xMin] [$die yMin] [expr {[$die xMin] + $band}] [$die yMax]]
  lappend boxes [list [expr {[$die xMax] - $band}] [$die yMin] [$die xMax] [$die yMax]]
  return $boxes
}

# The boxes of every placement region.
proc region_keepouts {} {
  set boxes {}
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# An island's footprint: a square of the given side centred on the point,
# wide enough for its cells as the legalizer spreads them.
proc spare_point_clear {x y side keepouts} {
  set half [expr {$side / 2}]
  set die [[ord::get_db_block] getDieArea]
  if {$x - $half < [$die xMin] || $x + $half > [$die xMax] || $y - $half < [$die yMin] || $y + $half > [$die yMax]} {
    return 0
  }
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x + $half > $x0 && $x - $half < $x1 && $y + $half > $y0 && $y - $half < $y1} {
      return 0
    }
  }
  return 1
}

# Island centres: the registers are cut into equal shares along the longer
# side of their spread, and each island stands at the register nearest its
# share's median that leaves the island's footprint clear.
proc spare_island_points {registers count side keepouts} {
  set points {}
  foreach inst $registers {
    set box [$inst getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set share [expr {double([llength $points]) / $count}]
  set centres {}
  for {set island 0} {$island < $count} {incr island} {
    set slice [lrange $points [expr {round($island * $share)}] [expr {round(($island + 1) * $share) - 1}]]
    set median [list [lindex [lsort -integer [lmap point $slice {lindex $point 0}]] [expr {[llength $slice] / 2}]] \
      [lindex [lsort -integer [lmap point $slice {lindex $point 1}]] [expr {[llength $slice] / 2}]]]
    set best ""
    foreach point $slice {
      lassign $point x y
      if {![spare_point_clear $x $y $side $keepouts]} {
        continue
      }
      set distance [expr {abs($x - [lindex $median 0]) + abs($y - [lindex $median 1])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $point
        set best_distance $distance
      }
    }
    # Where no register of the share leaves the footprint clear (the clock
    # unit's registers stand in and beside the other units' regions), the
    # island takes the clear point nearest the median on a 10 um grid.
    if {$best eq ""} {
      set best [spare_clear_near $median $side $keepouts]
    }
    if {$best eq ""} {
      fail "no clear place for spare island $island among [llength $slice] registers or within 1 mm of their median"
    }
    lappend centres $best
  }
  return $centres
}

proc spare_clear_near {point side keepouts} {
  lassign $point x0 y0
  set step [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  for {set ring 1} {$ring <= 100} {incr ring} {
    for {set i -$ring} {$i <= $ring} {incr i} {
      foreach j [list [expr {$ring - abs($i)}] [expr {abs($i) - $ring}]] {
        set x [expr {$x0 + $i * $step}]
        set y [expr {$y0 + $j * $step}]
        if {[spare_point_clear $x $y $side $keepouts]} {
          return [list $x $y]
        }
      }
    }
  }
  return ""
}

proc spare_net {name} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  return $net
}

proc spare_cell {master_name name x y group} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    fail "spare cell master $master_name is not in the library"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  return $inst
}

# Every input goes low, the flops' clock and reset too, so that a spare flop
# is no clock sink and holds 0, and a spare clock gate stays closed.
proc spare_tie_inputs {inst low} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
      $iterm connect $low
    }
  }
}

# Builds one island: its cells in rows of six about the centre, for the
# legalizer to settle. Returns the spares by kind.
proc spare_island {region island centre mix tie_master free_kinds group {extra {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $centre x y
  set prefix spare_${region}_${island}
  set tie [spare_cell $tie_master ${prefix}_tie $x $y $group]
  set low [spare_net ${prefix}_low]
  [$tie findITerm LO] connect $low
  $tie setDoNotTouch 1
  set cells {}
  foreach {kind master count} [concat $mix $extra] {
    for {set index 0} {$index < $count} {incr index} {
      lappend cells $kind $master $index
    }
  }
  set column 1
  set row 0
  set step [expr {round(8.0 * $dbu)}]
  set height [expr {round($::row_height * $dbu)}]
  set made {}
  foreach {kind master index} $cells {
    set inst [spare_cell $master ${prefix}_${kind}_${index} [expr {$x + round(($column - 2.5) * $step)}] \
      [expr {$y + round(($row - 1.5) * $height)}] $group]
    spare_tie_inputs $inst $low
    if {$kind ni $free_kinds} {
      $inst setDoNotTouch 1
    }
    dict lappend made $kind $inst
    incr column
    if {$column == 6} {
      set column 0
      incr row
    }
  }
  $low setDoNotTouch 1
  return $made
}

# Places every island and writes the table of regions, islands and cells.
proc place_spares {regions island_total mix clock_gate tie_master free_kinds macro_margin edge_band footprint report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set keepouts [spare_keepouts $macro_margin $edge_band]
  set side [expr {round($footprint * $dbu)}]

  set counts {}
  set total 0
  foreach {region pattern} $regions {
    set registers [spare_region_registers $region $pattern]
    if {[llength $registers] == 0} {
      fail "spare region $region holds no register"
    }
    dict set counts $region $registers
    incr total [llength $registers]
  }

  set out [open $report w]
  puts $out [format "%-14s %9s %7s %6s" region registers islands cells]
  set all 0
  set island_sum 0
  dict for {region registers} $counts {
    set count [expr {max(1, round(double($island_total) * [llength $registers] / $total))}]
    set group [$block findGroup $region]
    # The legalizer keeps a cell out of every region but its own group's, so
    # the islands of a unit without a region stand clear of all the regions.
    # Release run 39 put the clock unit's island in the 10 um gap between
    # the config and stream 1 regions: its small cells stayed in the gap and
    # its two scan flops, wider than it, went 200 um south.
    set island_keepouts $keepouts
    if {$group eq "NULL"} {
      lappend island_keepouts {*}[region_keepouts]
    }
    set made 0
    set island 0
    foreach centre [spare_island_points $registers $count $side $island_keepouts] {
      set extra [expr {$island == 0 ? $clock_gate : {}}]
      set kinds [spare_island $region $island $centre $mix $tie_master $free_kinds $group $extra]
      dict for {kind insts} $kinds {
        incr made [llength $insts]
      }
      lassign $centre x y
      puts $out [format "  island %-14s %8.1f %8.1f" ${region}_$island [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      incr island
    }
    puts $out [format "%-14s %9d %7d %6d" $region [llength $registers] $count $made]
    incr all $made
    incr island_sum $count
  }
  puts $out [format "%-14s %9d %7d %6d" total $total $island_sum $all]
  close $out
  puts "spares: $all cells in $island_sum islands over [dict size $counts] regions"
  return $all
}

# After legalization every spare must still be clear of the keepouts.
proc check_spares_clear {macro_margin edge_band} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set keepouts [spare_keepouts $macro_margin $edge_band]
  set count 0
  set faults {}
  foreach inst [$block getInsts] {
    if {![is_spare $inst]} {
      continue
    }
    incr count
    set box [$inst getBBox]
    foreach keepout $keepouts {
      lassign $keepout x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        lappend faults [format "%s at %.2f %.2f" [$inst getName] [expr {[$box xMin] / double($dbu)}] \
          [expr {[$box yMin] / double($dbu)}]]
        break
      }
    }
  }
  if {$count == 0} {
    fail "no spare cells in the design"
  }
  if {[llength $faults] > 0} {
    puts [join [lrange $faults 0 19] \n]
    fail "[llength $faults] spare cells lie in a macro margin, a blockage or the pin band"
  }
  puts "spares: $count cells clear of the macros, blockages and pin bands"
}
