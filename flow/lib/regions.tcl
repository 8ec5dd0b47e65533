# Units by register name, then gates by the units of their neighbours.
proc unit_members {unit_regions max_fanout rounds} {
  set block [ord::get_db_block]
  set unit_of [dict create]
  set free {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$inst getPlacementStatus] in {FIRM LOCKED}} {
      continue
    }
    set name [$inst getName]
    set found ""
    foreach {unit pattern box} $unit_regions {
      if {[regexp $pattern $name]} {
        set found $unit
        break
      }
    }
    if {$found ne ""} {
      dict set unit_of $inst $found
    } elseif {[$master isSequential] == 0} {
      lappend free $inst
    }
  }

  for {set round 0} {$round < $rounds && [llength $free] > 0} {incr round} {
    set joined [dict create]
    set left {}
    foreach inst $free {
      set votes [dict create]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > $max_fanout} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          # A static unit's outputs pull nothing into its region.
          if {[dict exists $unit_of $neighbour] && [dict get $unit_of $neighbour] in $::region_static_units \
              && [$other isOutputSignal]} {
            continue
          }
          if {[dict exists $unit_of $neighbour]} {
            dict incr votes [dict get $unit_of $neighbour]
          }
        }
      }
      if {[dict size $votes] == 0} {
        lappend left $inst
        continue
      }
      set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      dict set joined $inst $best
    }
    dict for {inst unit} $joined {
      dict set unit_of $inst $unit
    }
    set free $left
  }

  set members [dict create]
  dict for {inst unit} $unit_of {
    dict lappend members $unit $inst
  }
  return $members
}
