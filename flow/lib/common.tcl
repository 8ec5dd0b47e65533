proc read_views {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::macro_lefs {
    read_lef $lef
  }
  read_liberty $::slow_lib
  foreach lib $::macro_libs {
    read_liberty $lib
  }
}

proc write_stage {stage} {
  set dir $::build_dir/$stage
  file mkdir $dir
  write_db $dir/$::design.odb
  write_def $dir/$::design.def
}

proc snap_down {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

proc snap_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

# Puts a cell on the free site nearest a point, in the six rows either side
# and up to 200 um along them, and holds it there. With over_movable, cells
# that the legalizer may still move do not count as taking a site.
proc place_fixed_near {inst x y {over_movable 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set width [[$inst getMaster] getWidth]
  set reach [expr {200 * $dbu}]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > $x * $dbu || [$box xMax] < $x * $dbu} {
      continue
    }
    lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $y * $dbu)}] $row]
  }
  set rows [lrange [lsort -real -index 0 $rows] 0 12]
  if {[llength $rows] == 0} {
    fail "no row near $x $y for [$inst getName]"
  }
  set low [tcl::mathfunc::min {*}[lmap entry $rows {[[lindex $entry 1] getBBox] yMin}]]
  set high [tcl::mathfunc::max {*}[lmap entry $rows {[[lindex $entry 1] getBBox] yMax}]]
  set nearby {}
  foreach other [$block getInsts] {
    if {[$other getPlacementStatus] in {NONE UNPLACED} || $other eq $inst} {
      continue
    }
    if {$over_movable && [$other getPlacementStatus] eq "PLACED" && ![[$other getMaster] isBlock]} {
      continue
    }
    set box [$other getBBox]
    if {[$box yMax] > $low && [$box yMin] < $high && [$box xMax] > $x * $dbu - $reach && [$box xMin] < $x * $dbu + $reach} {
      lappend nearby [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set best ""
  foreach entry $rows {
    lassign $entry gap row
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set taken {}
    foreach other $nearby {
      if {[lindex $other 1] < [$box yMax] && [lindex $other 3] > [$box yMin]} {
        lappend taken [list [lindex $other 0] [lindex $other 2]]
      }
    }
    set start [expr {[$box xMin] + round(($x * $dbu - [$box xMin]) / $site) * $site}]
    for {set step 0} {$step * $site < $reach} {incr step} {
      if {$best ne "" && $step * $site + $gap >= $best_cost} {
        break
      }
      set found ""
      foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} {
          continue
        }
        set free 1
        foreach span $taken {
          if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
            set free 0
            break
          }
        }
        if {$free} {
          set found $candidate
          break
        }
      }
      if {$found ne ""} {
        set best [list $row $found [$box yMin]]
        set best_cost [expr {$step * $site + $gap}]
        break
      }
    }
  }
  if {$best eq ""} {
    fail "no free site near $x $y for [$inst getName]"
  }
  lassign $best row site_x site_y
  $inst setOrient [$row getOrient]
  $inst setLocation $site_x $site_y
  $inst setPlacementStatus FIRM
}

# Utilization as the floorplan counts it: cells, taps and macros over the core.
proc utilization_line {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area(cells) 0.0
  set area(taps) 0.0
  set area(macros) 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set kind macros
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set kind taps
    } else {
      set kind cells
    }
    set area($kind) [expr {$area($kind) + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  set used [expr {$area(cells) + $area(taps) + $area(macros)}]
  return [format "utilization %.1f %% (cells %.0f um2, taps %.0f um2, macros %.0f um2)" \
    [expr {100.0 * $used / ($::core_width * $::core_height)}] $area(cells) $area(taps) $area(macros)]
}

# LAYOUT HOOKS
# A step that OpenROAD has no command for comes from the hook file of the
# tools in use. Without one it stops the run.
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}
if {[info commands patch_route_limit] eq ""} {
  proc patch_route_limit {} {
    return {}
  }
}
if {[info commands patch_route_closing_limit] eq ""} {
  proc patch_route_closing_limit {} {
    return {}
  }
}
if {[info commands skip_crosstalk_buffering] eq ""} {
  proc skip_crosstalk_buffering {} {
    fail "no layout hook turns crosstalk buffering off"
  }
}
if {[info commands hold_clock_layers] eq ""} {
  proc hold_clock_layers {nets layers} {
    fail "no layout hook holds clock nets to $layers"
  }
}

# Nets under the clock trunk's routing rule.
proc clock_rule_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
      lappend nets $net
    }
  }
  return $nets
}

# ROUTED TIMING
proc set_cut_resistance {} {
  set tech [ord::get_db_tech]
  dict for {layer ohms} $::cut_resistance {
    [$tech findLayer $layer] setResistance $ohms
  }
}

# An uncertainty between two clocks replaces the SDC's 0.4 ns on the capturing
# clock, so each allowance is added to that. Reading the SDC again keeps them.
proc apply_setup_allowance {} {
  foreach {launch capture allowance} $::setup_allowance {
    foreach name [list $launch $capture] {
      if {[llength [get_clocks -quiet $name]] != 1} {
        fail "no clock $name for the setup allowance"
      }
    }
    set_clock_uncertainty -setup [expr {0.4 + $allowance}] -from [get_clocks $launch] -to [get_clocks $capture]
  }
}

proc remove_setup_allowance {} {
  foreach {launch capture allowance} $::setup_allowance {
    unset_clock_uncertainty -setup -from [get_clocks $launch] -to [get_clocks $capture]
  }
}

# Times one corner of a written layout by a run of its own, which reads the
# DEF, that corner's views and SPEF, and the constraints after the SPEF, as
# sign-off does. Loaded together, two corners can give a generated clock the
# latency of either. At the slow corner a second line gives the slack with the
# setup allowances.
proc corner_timing {corner def spef file label} {
  set commands [list \
    "source flow/mstb/setup.tcl" \
    "source flow/lib/common.tcl" \
    "source flow/lib/checks.tcl" \
    "source flow/lib/clock.tcl" \
    "source flow/lib/route.tcl" \
    "set corner_libs \[dict create $corner \[dict get \$corner_libs $corner\]\]" \
    "read_corner_views" \
    [list read_def $def] \
    {source $platform_dir/setRC.tcl} \
    "set ::clock_tree_built 1" \
    [list read_spef -corner $corner $spef] \
    {read_sdc $sdc_file} \
    [list read_spef -corner $corner $spef] \
    [list timing_summary $file $label]]
  if {$corner eq "slow"} {
    lappend commands [list allowance_summary $file $label]
  }
  set script [file join [file dirname $file] timing_$corner.tcl]
  set channel [open $script w]
  puts $channel [join $commands \n]
  close $channel
  exec [info nameofexecutable] -no_init -no_splash -threads [ord::thread_count] -exit $script >@ stdout 2>@ stderr
}

proc allowance_summary {file label} {
  apply_setup_allowance
  set line [format "%-9s slow  setup wns %8.3f ns with the sign-off allowances" $label [slow_setup_wns]]
  puts $line
  set report [open $file a]
  puts $report $line
  close $report
}

# Spare cells stay tied off until a change wires them in, so the checks of
# scan and clock nets pass over them.
proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}
