# PATCH ROUTING
# Steps shared by the ECO stages that change a routed design: the pins of
# routed nets, the nets whose pins changed, detailed routing of a patch with
# its faults routed afresh, and keepouts across the channel mouths while new
# cells are legalized.

# Pins of every routed net: instance, pin, cell, position and orientation.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list port [$bterm getName]]
  }
  return [lsort $pins]
}

proc routed_net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    if {[$net getWire] ne "NULL"} {
      dict set pins [$net getName] [net_pins $net]
    }
  }
  if {[dict size $pins] == 0} {
    fail "no routed net to compare"
  }
  return $pins
}

# Nets that still carry a wire but whose pins differ from the snapshot.
proc stale_nets {before} {
  set stale {}
  dict for {name pins} $before {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    if {[net_pins $net] ne $pins} {
      lappend stale $net
    }
  }
  return $stale
}

# Signal nets on the pins of every cell within the given distance in um of a
# marker of the router's report. Routed afresh with the nets that the markers
# name, they give the router the room around the fault as well: release run
# 10's shorts stayed put while only the named nets were routed again.
proc nets_near_markers {text margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach {all x0 y0 x1 y1} [regexp -all -inline {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $text] {
    lappend boxes [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
      {expr {round($value * $dbu)}}]
  }
  if {[llength $boxes] == 0 && [regexp {violation type} $text]} {
    fail "no marker box could be read from the router's report"
  }
  set nets {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach marker $boxes {
      lassign $marker x0 y0 x1 y1
      if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK RESET SCAN}} {
          lappend nets $net
        }
      }
    }
  }
  return [lsort -unique $nets]
}

# Detailed routing of a patch, again while violations are left. Where they
# stay, the nets that they name and those of the cells beside them lose their
# wires and are routed afresh from new guides: near the channel mouths a patch
# kept one met2 short through three passes (release run 9), and extraction
# refuses such a layout. The last pass clears no wire, since no route follows
# it (release run 10 left four nets open that way).
# Nets whose routed wire passes within the given distance in um of a marker,
# found from their segments; nets whose pins all stand more than 300 um from
# every marker are passed over unread. The detailed router can then use the
# tracks round the fault as freely as in the full route, which left those
# places clean: where the markers said more nets than tracks at W12's mouth,
# routing afresh only the nets named and those of the cells beside them
# left as many faults as before.
proc nets_through_markers {text margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set near [expr {round(300.0 * $dbu)}]
  set boxes {}
  foreach {all x0 y0 x1 y1} [regexp -all -inline {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $text] {
    lappend boxes [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
      {expr {round($value * $dbu)}}]
  }
  if {[llength $boxes] == 0} {
    return {}
  }
  set lx [tcl::mathfunc::min {*}[lmap box $boxes {expr {[lindex $box 0] - $near}}]]
  set ly [tcl::mathfunc::min {*}[lmap box $boxes {expr {[lindex $box 1] - $near}}]]
  set ux [tcl::mathfunc::max {*}[lmap box $boxes {expr {[lindex $box 2] + $near}}]]
  set uy [tcl::mathfunc::max {*}[lmap box $boxes {expr {[lindex $box 3] + $near}}]]
  set found {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set close 0
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      if {$x >= $lx && $x <= $ux && $y >= $ly && $y <= $uy} {
        set close 1
        break
      }
    }
    if {!$close} {
      continue
    }
    $decoder begin [$net getWire]
    set last ""
    set hit 0
    while {!$hit && [set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$code in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
          $odb::dbWireDecoder_VWIRE]} {
        set last ""
      } elseif {$code in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        set point [lrange [$decoder getPoint] 0 1]
        set from [expr {$last eq "" ? $point : $last}]
        set sx0 [expr {min([lindex $from 0], [lindex $point 0])}]
        set sx1 [expr {max([lindex $from 0], [lindex $point 0])}]
        set sy0 [expr {min([lindex $from 1], [lindex $point 1])}]
        set sy1 [expr {max([lindex $from 1], [lindex $point 1])}]
        foreach box $boxes {
          lassign $box bx0 by0 bx1 by1
          if {$sx1 >= $bx0 && $sx0 <= $bx1 && $sy1 >= $by0 && $sy0 <= $by1} {
            set hit 1
            break
          }
        }
        set last $point
      }
    }
    if {$hit} {
      lappend found $net
    }
  }
  return $found
}

# Nets that break the antenna rules, from the checker's verbose report.
proc antenna_nets {file} {
  tee -file $file [list check_antennas -verbose]
  set text [read_report $file]
  set nets {}
  foreach {all name} [regexp -all -inline -line {^\s*Net: (\S+)} $text] {
    lappend nets [[ord::get_db_block] findNet $name]
  }
  if {[llength $nets] == 0 && [antenna_count $file] > 0} {
    fail "no net could be read from the antenna report $file"
  }
  return $nets
}

# Signal nets whose route runs over three times the span of their pins and
# 300 um more. Nets routed afresh around a cluster of markers took detours of
# up to 3.3 mm for a 186 um span in power trial 2, and one drove two buffers
# at 2.8 ns of slew; release run 22's final design has none.
proc detoured_nets {} {
  set block [ord::get_db_block]
  set slack [expr {300 * [$block getDbUnitsPerMicron]}]
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} {
      continue
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[[$net getWire] getLength] > 3 * $span + $slack} {
      lappend found $net
    }
  }
  return $found
}

# Nets at and near the markers of the last pass (or, after a clean pass, the
# given nets) lose their wires and get new guides.
proc clear_patch_nets {nets violations pass} {
  global stage_dir
  if {$violations > 0} {
    set text [read_report $stage_dir/drc.rpt]
    foreach name [lsort -unique [regexp -all -inline {net:\S+} $text]] {
      lappend nets [[ord::get_db_block] findNet [string range $name 4 end]]
    }
    lappend nets {*}[nets_near_markers $text 5.0]
    set through [nets_through_markers $text 3.0]
    puts "patch route pass $pass: [llength $through] nets pass within 3 um of a marker"
    lappend nets {*}$through
  }
  global_route -start_incremental
  set cleared 0
  set kept 0
  foreach net [lsort -unique $nets] {
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    # Clock nets at a marker keep their wires and are mended by the
    # detailed router alone. Routed afresh beside W12's east mouth in
    # layout trial S1, a trunk head came back as 1.95 mm of met1 and met2
    # in place of its met3 and met4, and its taps read 1.10 ns of slew at
    # ss. A clock net that breaks the antenna rules after a clean pass is
    # still routed afresh, since nothing else mends it: kept, one trunk
    # net held its fault through every later pass of release run 25's
    # clock balance ECO.
    if {$violations > 0 && ([$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL")} {
      incr kept
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  global_route -end_incremental
  puts "patch route pass $pass: $cleared nets routed afresh, $kept clock nets kept"
}

# A pass whose routing stopped at the hook's bound can leave antenna faults
# with no marker (the ECO stage of power trial 2), so every clean pass is
# checked, with the detoured nets, and the nets of a fault or a detour are
# routed afresh in the next pass. A pass that leaves markers is carried on
# from its own wires while their count falls, and its marked nets are routed
# afresh once it does not. Carried on once and then routed afresh at every
# pass, a patch of the slow-corner stage at four iterations a pass kept 10 to
# 22 markers at W12's east mouth through eight passes; carried on while the
# count fell, it went from 17 to 7 before its first reroute. Sixteen passes,
# since the patches of the ECO stages on release run 24's routed design
# closed in up to thirteen.
# Each pass logs its iterations, and the marker report of each pass that
# leaves markers is kept, since the next pass writes over the router's own.
# A patch that keeps markers through every pass gets one closing pass: the
# nets at its markers are routed afresh once more, and the detailed router
# runs to the closing bound. In release run 36 the slow-corner stage's patch
# kept one or two markers at the south-west corner of stream 2's A macro, the
# west mouth of column A, from pass 8 to the last, and extraction then refused
# the layout.
proc route_patch {} {
  global stage_dir
  incr ::patch_routes
  set passes 16
  set carried ""
  set violations 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1 \
      {*}[patch_route_limit]
    set violations [drc_count $stage_dir/drc.rpt]
    puts "patch route pass $pass: $violations violations"
    if {$violations > 0} {
      file copy -force $stage_dir/drc.rpt $stage_dir/patch_${::patch_routes}_pass_$pass.rpt
    }
    foreach entry [lrange [split [string map {"violation type:" \x01} [read_report $stage_dir/drc.rpt]] \x01] 1 end] {
      if {[regexp {^\s*([^\n]+).*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\)[^\n]* on Layer (\S+)} $entry -> kind x0 y0 layer]} {
        puts "patch route pass $pass: $kind on $layer at ($x0, $y0)"
      }
    }
    set nets {}
    if {$violations == 0} {
      set nets [antenna_nets $stage_dir/patch_antenna.rpt]
      set detours [detoured_nets]
      puts "patch route pass $pass: [llength $nets] nets break the antenna rules, [llength $detours] take detours"
      lappend nets {*}$detours
      if {[llength $nets] == 0} {
        return
      }
    } elseif {$carried eq "" || $violations < $carried} {
      set carried $violations
      puts "patch route pass $pass: carried on"
      continue
    }
    set carried ""
    if {$pass < $passes - 1} {
      clear_patch_nets $nets $violations $pass
    }
  }
  if {$violations > 0} {
    clear_patch_nets {} $violations closing
    detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1 \
      {*}[patch_route_closing_limit]
    set violations [drc_count $stage_dir/drc.rpt]
    puts "patch route closing pass: $violations violations"
    if {$violations > 0} {
      file copy -force $stage_dir/drc.rpt $stage_dir/patch_${::patch_routes}_closing.rpt
    }
  }
}
set patch_routes 0

# MOUTH KEEPOUTS
# Hard placement blockages, while the ECO legalizes its own cells, across the
# mouths of the channels between vertically adjacent macros of the outer
# columns: 10 um wide at the column's edge and 10 um past either macro
# corner. Release runs 9 and 10 left their last shorts at W12's west mouth,
# 2 to 3 um from the corner of its southern macro, where the final repair had
# legalized buffers. Cells placed before the ECO are not moved; the
# blockages are taken out again after each legalization.
proc mouth_keepouts {width} {
  set block [ord::get_db_block]
  set reach [expr {round($width * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  if {[llength $boxes] == 0} {
    fail "no macros to keep the channel mouths from"
  }
  set west [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set east [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set keepouts {}
  foreach {side edge} [list west $west east $east] {
    set column {}
    foreach box $boxes {
      if {($side eq "west" && [$box xMin] == $edge) || ($side eq "east" && [$box xMax] == $edge)} {
        lappend column [list [$box yMin] [$box yMax]]
      }
    }
    set column [lsort -integer -index 0 $column]
    for {set i 1} {$i < [llength $column]} {incr i} {
      set y0 [expr {[lindex $column [expr {$i - 1}] 1] - $reach}]
      set y1 [expr {[lindex $column $i 0] + $reach}]
      set x0 [expr {$side eq "west" ? $edge - $reach : $edge}]
      lappend keepouts [odb::dbBlockage_create $block $x0 $y0 [expr {$x0 + $reach}] $y1]
    }
  }
  if {[llength $keepouts] == 0} {
    fail "no channel mouth between the macros"
  }
  return $keepouts
}
