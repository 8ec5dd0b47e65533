proc scan_master {master_name} {
  if {![regexp {^(sky130_fd_sc_hd__)(e?df\w+)$} $master_name -> prefix kind]} {
    return ""
  }
  return "${prefix}s$kind"
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getId]_$pin"]
    $iterm connect $net
  }
  return $net
}

# SWAP
# odb cannot swap masters whose pin counts differ, so each flop is rebuilt under
# its own name with the scan master and its old connections.
proc scan_swap {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [port_net $::scan_enable_port]
  set flops {}
  foreach inst [$block getInsts] {
    if {[scan_master [[$inst getMaster] getName]] ne ""} {
      lappend flops $inst
    }
  }
  set missing {}
  foreach inst $flops {
    set master_name [[$inst getMaster] getName]
    set master [$db findMaster [scan_master $master_name]]
    if {$master eq "NULL"} {
      lappend missing $master_name
      continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set new [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
      [$new findITerm $pin] connect $net
    }
    [$new findITerm SCE] connect $enable_net
  }
  if {[llength $missing] > 0} {
    fail "no scan twin for [lsort -unique $missing]"
  }
  puts "scan swap: [llength $flops] flops"
  return [llength $flops]
}

# CLOCK ROOTS
# A flop's root is the first clock mux or port behind its clock pin, through
# buffers, inverters and clock gates.
proc clock_root {net} {
  global clock_root_of
  set start $net
  set seen 0
  while {[incr seen] < 64} {
    if {[info exists clock_root_of($net)]} {
      set root $clock_root_of($net)
      break
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set root [$bterm getName]
        break
      }
    }
    if {[info exists root]} {
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq ""} {
      set root "undriven"
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match *mux2* $master]} {
      set root [$driver getName]
      break
    }
    set next ""
    foreach pin {CLK A A_N} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    if {$next eq ""} {
      set root [$driver getName]
      break
    }
    set net $next
  }
  if {![info exists root]} {
    fail "clock trace from [$start getName] does not end"
  }
  set clock_root_of($start) $root
  return $root
}

# STITCH
proc scan_stitch {chain_file} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  array unset ::clock_root_of

  set groups [dict create]
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
      set root "unclocked"
    } else {
      set root [clock_root $clock_net]
    }
    lassign [$inst getLocation] x y
    dict lappend groups $root [list $x $y $inst]
  }
  if {[dict size $groups] == 0} {
    fail "no scan flops to stitch"
  }
  if {[dict size $groups] > $::scan_chains} {
    fail "more clock roots than chains: [dict keys $groups]"
  }

  # Chains per clock tree
  set total 0
  dict for {root flops} $groups {
    incr total [llength $flops]
  }
  set shares {}
  set given 0
  dict for {root flops} $groups {
    set exact [expr {double($::scan_chains) * [llength $flops] / $total}]
    set count [expr {max(1, int($exact))}]
    dict set shares $root $count
    incr given $count
  }
  while {$given < $::scan_chains} {
    set best ""
    dict for {root flops} $groups {
      set load [expr {double([llength $flops]) / [dict get $shares $root]}]
      if {$best eq "" || $load > $best_load} {
        set best $root
        set best_load $load
      }
    }
    dict incr shares $best
    incr given
  }
  while {$given > $::scan_chains} {
    set best ""
    dict for {root flops} $groups {
      set count [dict get $shares $root]
      set load [expr {double([llength $flops]) / ($count - 1 + 1e-9)}]
      if {$count > 1 && ($best eq "" || $load < $best_load)} {
        set best $root
        set best_load $load
      }
    }
    dict incr shares $best -1
    incr given -1
  }

  # Each chain takes a strip of equal count from west to east and walks north
  # on its west half and back south on its east half, so that both of its ends
  # sit near the south edge.
  set chains {}
  dict for {root flops} $groups {
    set count [dict get $shares $root]
    set flops [lsort -integer -index 0 $flops]
    set size [expr {int(ceil(double([llength $flops]) / $count))}]
    for {set i 0} {$i < $count} {incr i} {
      set strip [lrange $flops [expr {$i * $size}] [expr {($i + 1) * $size - 1}]]
      set half [expr {[llength $strip] / 2}]
      set up [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
      set down [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
      set order {}
      foreach item [concat $up $down] {
        lappend order [lindex $item 2]
      }
      set order [avoid_sync_end $order]
      lassign [lindex $strip 0] west_x
      lappend chains [list $west_x $root $order]
    }
  }
  set chains [lsort -integer -index 0 $chains]

  # Stitching
  set report [open $chain_file w]
  set index 0
  foreach chain $chains {
    lassign $chain west_x root order
    set previous [port_net "$::scan_in_port\[$index\]"]
    foreach inst $order {
      [$inst findITerm SCD] connect $previous
      set previous [output_net $inst Q]
    }
    drive_scan_out "$::scan_out_port\[$index\]" $previous $index
    set first [[lindex $order 0] getName]
    set last [[lindex $order end] getName]
    puts "scan chain $index: [llength $order] flops on $root"
    puts $report "chain $index root $root length [llength $order] first $first last $last"
    foreach inst $order {
      puts $report "  [$inst getName]"
    }
    incr index
  }
  close $report
}

# A synchronizer's first stage must not end a chain, so it trades places with
# the nearest flop before it that is not one.
proc avoid_sync_end {order} {
  set last [expr {[llength $order] - 1}]
  if {![regexp $::sync_first_stage [[lindex $order $last] getName]]} {
    return $order
  }
  for {set i [expr {$last - 1}]} {$i >= 0} {incr i -1} {
    if {![regexp $::sync_first_stage [[lindex $order $i] getName]]} {
      set item [lindex $order $i]
      set order [lreplace $order $i $i]
      return [linsert $order end $item]
    }
  }
  fail "a chain holds synchronizer first stages only"
}

# The RTL ties the scan outputs low. The port keeps its buffer where it has one,
# which then takes the chain's last output instead of the tie.
proc drive_scan_out {port net index} {
  set block [ord::get_db_block]
  set port_net [port_net $port]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne ""} {
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {[string match *buf* [[$inst getMaster] getName]] && $input ne "NULL"} {
      $input disconnect
      $input connect $net
      return
    }
    $driver disconnect
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_out_buffer] "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
}

# SCAN ENABLE TREE
# scan_en is held by case analysis in the functional constraints, so repair
# treats its nets as constant and never fixes their slew. The tree below is
# built by location instead, after the clock stage, and held with dont_touch.
# It needs the geometry procs of the clock library.

proc scan_enable_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_spare $inst]} {
      continue
    }
    foreach name {SCE SE} {
      set iterm [$inst findITerm $name]
      if {$iterm ne "NULL"} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc is_scan_repeater {master} {
  return [regexp {__(buf|clkbuf|bufbuf|inv|clkinv|bufinv|clkinvlp|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$} $master]
}

# Repeaters below the port and the pins that they reach, each pin with the
# number of inversions above it.
proc scan_enable_fanout {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "port $port is missing"
  }
  set repeaters {}
  set loads {}
  set nets [list [list [$bterm getNet] 0]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets entry]
    lassign $entry net inverted
    if {[llength [$net getBTerms]] > ($net eq [$bterm getNet] ? 1 : 0)} {
      fail "the $port tree reaches a port on net [$net getName]"
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_scan_repeater $master]} {
        lappend repeaters $inst
        set output [[output_iterm $inst] getNet]
        if {$output ne "NULL"} {
          lappend nets [list $output [expr {[regexp {inv} $master] ? !$inverted : $inverted}]]
        }
      } else {
        lappend loads [list $iterm $inverted]
      }
    }
  }
  return [list $repeaters $loads]
}

# Splits points {x y item} into clusters of at most the given count, each
# fitting a box whose half perimeter is at most the reach. Each cut falls
# across the longer side, at the share that leaves equal clusters.
proc split_by_location {points most reach} {
  set clusters {}
  set work [list $points]
  while {[llength $work] > 0} {
    set work [lassign $work part]
    set count [llength $part]
    set xs [lsort -real [lmap point $part {lindex $point 0}]]
    set ys [lsort -real [lmap point $part {lindex $point 1}]]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {$count <= $most && $width + $height <= $reach} {
      lappend clusters $part
      continue
    }
    set groups [expr {max(2, int(ceil(double($count) / $most)))}]
    set cut [expr {max(1, min($count - 1, int(round(double($count) * ($groups / 2) / $groups))))}]
    set part [lsort -real -index [expr {$width >= $height ? 0 : 1}] $part]
    lappend work [lrange $part 0 [expr {$cut - 1}]] [lrange $part $cut end]
  }
  return $clusters
}

proc box_centre {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
}

# Smallest master whose estimated load stays under its share: wire by a
# Steiner estimate of 0.4 sqrt(n) times the half perimeter at 0.17 fF/um,
# and 5 fF a pin.
proc scan_buffer_master {points masters} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set load [expr {0.4 * sqrt([llength $points]) * $span * 0.00017 + 0.005 * [llength $points]}]
  foreach {most master} $masters {
    if {$load <= $most} {
      return $master
    }
  }
  return [lindex $masters end]
}

proc next_master {master largest} {
  set sizes {buf_4 buf_6 buf_8 buf_12 buf_16}
  set index [lsearch -exact $sizes [regsub {^sky130_fd_sc_hd__} $master {}]]
  if {$index < 0 || $index >= [lsearch -exact $sizes $largest]} {
    return ""
  }
  return sky130_fd_sc_hd__[lindex $sizes [expr {$index + 1}]]
}

proc add_scan_buffer {master name input_net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    fail "cannot create $name"
  }
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block ${name}_out]
  [output_iterm $inst] connect $net
  move_scan_buffer $inst $x $y
  return $inst
}

# Moves a point out of macros and placement blockages, with a margin,
# across the nearest edge of each box that holds it.
proc clear_of_blockages {point margin} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    lappend boxes [$blockage getBBox]
  }
  lassign $point x y
  for {set pass 0} {$pass < 3} {incr pass} {
    set moved 0
    foreach box $boxes {
      set x0 [expr {[to_um [$box xMin]] - $margin}]
      set y0 [expr {[to_um [$box yMin]] - $margin}]
      set x1 [expr {[to_um [$box xMax]] + $margin}]
      set y1 [expr {[to_um [$box yMax]] + $margin}]
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
          [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
        lassign [lindex [lsort -real -index 0 $moves] 0] gap x y
        set moved 1
      }
    }
    if {!$moved} {
      break
    }
  }
  return [list $x $y]
}

# Puts a cell's centre at a point clear of macros and blockages,
# unlegalized. The legalizer keeps cells of no group out of the unit
# regions, so a cell within 20 um of a region joins its group and is put
# inside it.
proc move_scan_buffer {inst x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [clear_of_blockages [list $x $y] 4.0] x y
  set master [$inst getMaster]
  set half_width [expr {[$master getWidth] / 2.0}]
  set half_height [expr {[$master getHeight] / 2.0}]
  set bounds [$block getCoreArea]
  set nearest 20.0
  foreach region [$block getRegions] {
    set group [$block findGroup [$region getName]]
    if {$group eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      set gap [expr {max(0.0, [to_um [$box xMin]] - $x, $x - [to_um [$box xMax]]) + max(0.0, [to_um [$box yMin]] - $y, $y - [to_um [$box yMax]])}]
      if {$gap <= $nearest} {
        set nearest $gap
        set bounds $box
        set home $group
      }
    }
  }
  set left [expr {int(max([$bounds xMin], min([$bounds xMax] - 2 * $half_width, round($x * $dbu - $half_width))))}]
  set bottom [expr {int(max([$bounds yMin], min([$bounds yMax] - 2 * $half_height, round($y * $dbu - $half_height))))}]
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
  if {[info exists home] && [$inst getGroup] eq "NULL"} {
    $home addInst $inst
  }
}

# Worst slew over the given pins at the slow corner, with the port freed from
# case analysis for the estimate and held low again after it, as the
# functional constraints hold it. Returns {slew pin}.
proc scan_enable_worst_slew {port pins} {
  set sta_port [get_ports $port]
  unset_case_analysis $sta_port
  estimate_parasitics -placement
  set worst ""
  set worst_pin ""
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      set_case_analysis 0 $sta_port
      fail "no slew at [get_full_name $pin]"
    }
    if {$worst eq "" || $slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  set_case_analysis 0 $sta_port
  return [list $worst $worst_pin]
}

proc sta_pin {iterm} {
  set name "[string map {\[ \\\[ \] \\\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    fail "cannot find $name in the timer"
  }
  return $pin
}

# Every SCE and SE pin, and the input of every repeater below the port.
proc scan_enable_check_pins {port} {
  set pins {}
  foreach pin [concat [get_pins -quiet */SCE] [get_pins -quiet */SE]] {
    if {![string match spare_* [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    fail "no SCE or SE pins found"
  }
  lassign [scan_enable_fanout $port] repeaters loads
  foreach inst $repeaters {
    lappend pins [sta_pin [$inst findITerm A]]
  }
  return $pins
}

# Fails where any pin of the scan enable tree sees more than the limit (ns)
# on placement estimates.
proc check_scan_enable_slew {port limit} {
  set pins [scan_enable_check_pins $port]
  lassign [scan_enable_worst_slew $port $pins] worst worst_pin
  puts [format "scan enable slew: worst %.3f ns at %s over %d pins, limit %.3f ns" $worst $worst_pin [llength $pins] $limit]
  if {$worst > $limit} {
    fail [format "scan enable slew %.3f ns at %s is over %.3f ns" $worst $worst_pin $limit]
  }
  return $worst
}

proc build_scan_enable_tree {port report_file {leaf_sinks 24} {leaf_reach 250.0} {branch_fanout 12} \
    {branch_reach 500.0} {longest_wire 400.0} {slew_limit 0.6}} {
  set block [ord::get_db_block]
  set leaf_masters {0.12 sky130_fd_sc_hd__buf_4 0.25 sky130_fd_sc_hd__buf_6 1.0 sky130_fd_sc_hd__buf_8}
  set branch_masters {0.25 sky130_fd_sc_hd__buf_6 0.4 sky130_fd_sc_hd__buf_8 0.6 sky130_fd_sc_hd__buf_12 1.0 sky130_fd_sc_hd__buf_16}

  # Sinks
  set enable_pins [scan_enable_pins]
  if {[llength $enable_pins] == 0} {
    fail "no SCE or SE pins found"
  }
  lassign [scan_enable_fanout $port] repeaters loads
  set reached [dict create]
  foreach load $loads {
    lassign $load iterm inverted
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[[$iterm getMTerm] getName] ni {SCE SE}} {
      fail "the $port tree drives $name, which is no scan enable pin"
    }
    if {$inverted} {
      fail "$name takes $port inverted"
    }
    dict set reached $name 1
  }
  foreach iterm $enable_pins {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {![dict exists $reached $name]} {
      fail "$name is not driven from $port"
    }
  }

  # Old tree
  # A lone plain buffer on the port net is the port buffer and stays. Every
  # other repeater of the tree goes, with its nets.
  set port_net [[$block findBTerm $port] getNet]
  set port_buffer ""
  set port_loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend port_loads $iterm
    }
  }
  if {[llength $port_loads] == 1} {
    set inst [[lindex $port_loads 0] getInst]
    if {[regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]]} {
      set port_buffer $inst
    }
  }
  set old_nets {}
  foreach inst $repeaters {
    if {$inst eq $port_buffer} {
      continue
    }
    set output [[output_iterm $inst] getNet]
    if {$output ne "NULL"} {
      lappend old_nets $output
    }
  }
  # The clock gates, and a tree built before, are held with dont_touch,
  # which odb also applies to reconnecting their pins. The flag is lifted
  # here and set again once the new tree stands.
  foreach object [concat $repeaters $old_nets [list $port_net]] {
    $object setDoNotTouch 0
  }
  if {$port_buffer ne "" && [[output_iterm $port_buffer] getNet] ne "NULL"} {
    [[output_iterm $port_buffer] getNet] setDoNotTouch 0
  }
  set held {}
  foreach iterm $enable_pins {
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held $inst
    }
    $iterm disconnect
  }
  set removed 0
  foreach inst $repeaters {
    if {$inst ne $port_buffer} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  foreach net $old_nets {
    odb::dbNet_destroy $net
  }
  if {$port_buffer eq ""} {
    set port_buffer [add_scan_buffer sky130_fd_sc_hd__buf_8 ${port}_port_buffer $port_net {*}[port_xy $port]]
  }
  set root_net [[output_iterm $port_buffer] getNet]
  if {$root_net eq "NULL"} {
    set root_net [odb::dbNet_create $block ${port}_port_buffer_out]
    [output_iterm $port_buffer] connect $root_net
  }

  # Leaves
  set points [lmap iterm $enable_pins {list {*}[iterm_xy $iterm] $iterm}]
  set cells {}
  set level_cells [dict create]
  set level 1
  set nodes {}
  set index 0
  foreach cluster [split_by_location $points $leaf_sinks $leaf_reach] {
    set inst [add_scan_buffer [scan_buffer_master $cluster $leaf_masters] ${port}_leaf_$index $root_net {*}[box_centre $cluster]]
    set net [[output_iterm $inst] getNet]
    foreach point $cluster {
      [lindex $point 2] connect $net
    }
    lappend nodes [list {*}[inst_xy $inst] $inst]
    dict lappend level_cells $level $inst
    lappend cells $inst
    incr index
  }
  foreach inst $held {
    $inst setDoNotTouch 1
  }

  # Branches
  # Each level clusters the buffers of the level below until one is left.
  # Where a level would not halve the count, it is tried again with twice
  # the reach and half the fanout, which then hold for the levels above, so
  # that no net grows long and wide at once. Long wires get repeaters below.
  set reach $branch_reach
  set fanout $branch_fanout
  while {[llength $nodes] > 1} {
    set clusters [split_by_location $nodes $fanout $reach]
    set count [llength $clusters]
    if {$count >= [llength $nodes] || ($fanout > 2 && $count > max(1, [llength $nodes] / 2))} {
      set reach [expr {$reach * 2.0}]
      set fanout [expr {max(2, $fanout / 2)}]
      continue
    }
    incr level
    set parents {}
    set index 0
    foreach cluster $clusters {
      set inst [add_scan_buffer [scan_buffer_master $cluster $branch_masters] ${port}_branch${level}_$index $root_net {*}[box_centre $cluster]]
      set net [[output_iterm $inst] getNet]
      foreach point $cluster {
        set input [[lindex $point 2] findITerm A]
        $input disconnect
        $input connect $net
      }
      lappend parents [list {*}[inst_xy $inst] $inst]
      dict lappend level_cells $level $inst
      lappend cells $inst
      incr index
    }
    set nodes $parents
  }

  # Long wires
  # An edge longer than the limit gets buffers along its L path, first along
  # x, then along y.
  set repeated 0
  set edges [list [list $port_buffer [lindex $nodes 0 2]]]
  foreach inst $cells {
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getInst] ne $port_buffer} {
        lappend edges [list [$iterm getInst] $inst]
      }
    }
  }
  foreach edge $edges {
    lassign $edge parent child
    lassign [inst_xy $parent] x0 y0
    lassign [inst_xy $child] x1 y1
    set length [manhattan [list $x0 $y0] [list $x1 $y1]]
    set hops [expr {int(ceil($length / $longest_wire))}]
    if {$hops < 2} {
      continue
    }
    set input [$child findITerm A]
    set net [$input getNet]
    for {set hop 1} {$hop < $hops} {incr hop} {
      set along [expr {$length * $hop / $hops}]
      set dx [expr {abs($x1 - $x0)}]
      if {$along <= $dx} {
        set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
        set y $y0
      } else {
        set x $x1
        set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $dx)}]
      }
      set inst [add_scan_buffer sky130_fd_sc_hd__buf_8 ${port}_repeater_$repeated $net $x $y]
      set net [[output_iterm $inst] getNet]
      lappend cells $inst
      dict lappend level_cells repeaters $inst
      incr repeated
    }
    $input disconnect
    $input connect $net
  }
  $port_buffer swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]

  # Sizing
  # Each round estimates the placed tree with the port freed and upsizes
  # every driver whose worst load is over half the limit, because on the
  # first routed trial the extracted slews read up to 1.8 times these
  # estimates.
  set all_cells [concat [list $port_buffer] $cells]
  for {set round 0} {$round < 8} {incr round} {
    set sta_port [get_ports $port]
    unset_case_analysis $sta_port
    estimate_parasitics -placement
    set resized 0
    foreach inst $all_cells {
      set worst 0.0
      foreach iterm [[[output_iterm $inst] getNet] getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set worst [expr {max($worst, [get_property [sta_pin $iterm] slew_max])}]
      }
      if {$worst > 0.5 * $slew_limit} {
        set largest [expr {[string match ${port}_leaf_* [$inst getName]] ? "buf_8" : "buf_16"}]
        set bigger [next_master [[$inst getMaster] getName] $largest]
        if {$bigger ne ""} {
          $inst swapMaster [[ord::get_db] findMaster $bigger]
          incr resized
        }
      }
    }
    set_case_analysis 0 $sta_port
    puts "scan enable sizing round $round: $resized cells upsized"
    if {$resized == 0} {
      break
    }
  }

  # Legalize
  # Only the tree moves: every other placed cell is locked around the
  # legalizer and placed again after it.
  set tree [dict create]
  foreach inst $all_cells {
    dict set tree $inst 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $tree $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set wanted [dict create]
  foreach inst $all_cells {
    dict set wanted $inst [inst_xy $inst]
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  set moved 0.0
  set moved_cell ""
  foreach inst $all_cells {
    set distance [manhattan [dict get $wanted $inst] [inst_xy $inst]]
    if {$distance > $moved} {
      set moved $distance
      set moved_cell [format "%s from %.1f %.1f" [$inst getName] {*}[dict get $wanted $inst]]
    }
  }

  # Hold
  set nets [list $port_net $root_net]
  foreach inst $cells {
    lappend nets [[output_iterm $inst] getNet]
  }
  foreach inst $all_cells {
    $inst setDoNotTouch 1
  }
  foreach net $nets {
    $net setDoNotTouch 1
  }

  # Report
  lassign [scan_enable_worst_slew $port [scan_enable_check_pins $port]] worst worst_pin
  set report [open $report_file w]
  puts $report [format "%s tree: %d sinks, %d old repeaters removed, %d cells, %d levels below the port buffer" \
    $port [llength $enable_pins] $removed [llength $all_cells] $level]
  puts $report [format "%-12s %6s %12s  %s" level cells "widest net" masters]
  dict for {name insts} $level_cells {
    set widest 0
    set masters [dict create]
    foreach inst $insts {
      set widest [expr {max($widest, [llength [[[output_iterm $inst] getNet] getITerms]] - 1)}]
      dict incr masters [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}]
    }
    puts $report [format "%-12s %6d %12d  %s" $name [llength $insts] $widest [join [lmap {master count} $masters {format "%s x%d" $master $count}] {, }]]
  }
  puts $report [format "port buffer %s (%s)" [$port_buffer getName] [[$port_buffer getMaster] getName]]
  puts $report [format "largest legalizer move %.1f um (%s)" $moved $moved_cell]
  puts $report [format "worst slew on the tree at the slow corner, placement estimates: %.3f ns at %s (limit %.3f ns)" $worst $worst_pin $slew_limit]
  close $report
  puts [format "scan enable tree: %d cells, %d levels, worst slew %.3f ns" [llength $all_cells] $level $worst]
  if {$worst > $slew_limit} {
    fail [format "scan enable slew %.3f ns at %s is over %.3f ns" $worst $worst_pin $slew_limit]
  }
}
