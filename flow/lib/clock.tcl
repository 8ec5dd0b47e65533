# CORNERS
set corner_libs [list \
  slow [list $slow_lib {*}$macro_libs] \
  fast [list $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib {*}$macro_libs]]
set corner_rules [list \
  slow $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
  fast $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre]

# The SRAM has a typical view only, so both corners read the same file.
proc read_corner_views {} {
  define_corners {*}[dict keys $::corner_libs]
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::macro_lefs {
    read_lef $lef
  }
  dict for {corner libs} $::corner_libs {
    foreach lib $libs {
      read_liberty -corner $corner $lib
    }
  }
}

# GEOMETRY
proc to_um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [to_um $x] [to_um $y]]
}

proc inst_xy {inst} {
  set box [$inst getBBox]
  return [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc port_xy {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  fail "[$inst getName] has no output"
}

# Clock pins of flops and macros on a net; the port of a forwarded clock is no sink.
proc net_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK clk0 clk1} && [$master findMTerm GCLK] eq "NULL"} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# CLOCK NETWORK
proc is_gate {inst} {
  return [expr {[$inst findITerm GCLK] ne "NULL"}]
}

proc is_repeater {inst} {
  return [regexp {__(buf|clkbuf|bufbuf|bufinv|inv|clkinv|clkinvlp|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_} \
    [[$inst getMaster] getName]]
}

# Clock pins of flops and macros below a net, through repeaters, as pin
# names; gates are passed only if asked.
proc sinks_below {net {through_gates 0}} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_gate $inst]} {
        if {$through_gates && $pin eq "CLK"} {
          lappend nets [[$inst findITerm GCLK] getNet]
        }
      } elseif {[is_repeater $inst]} {
        set output [output_iterm $inst]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } elseif {$pin in {CLK clk0 clk1}} {
        lappend sinks "[$inst getName]/$pin"
      }
    }
  }
  return $sinks
}

# Clock gates fed by a net through repeaters.
proc gates_below {net} {
  set gates {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend gates $inst
      } elseif {[is_repeater $inst] && [[output_iterm $inst] getNet] ne "NULL"} {
        lappend nets [[output_iterm $inst] getNet]
      }
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
}

proc root_mux {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "port $port is missing"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match *mux2* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  fail "$port reaches no root mux"
}

# Output nets of every root mux on a clock port (release runs 19 and 20 had a
# copy of the core root mux beside it, each driving one root inverter).
proc root_nets {port} {
  root_mux $port
  set nets {}
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match *mux2* [[$inst getMaster] getName]] && [output_iterm $inst] ne "NULL"} {
      set net [[output_iterm $inst] getNet]
      if {$net ne "NULL"} {
        lappend nets $net
      }
    }
  }
  return $nets
}

# Gates below any of the given nets, each once, by name.
proc gates_below_nets {nets} {
  set found [dict create]
  foreach net $nets {
    foreach gate [gates_below $net] {
      dict set found [$gate getName] $gate
    }
  }
  return [lmap name [lsort [dict keys $found]] {dict get $found $name}]
}

# The inverter that the root mux drives; the trunk starts at its output.
proc root_inverter {mux} {
  set loads {}
  foreach iterm [[[output_iterm $mux] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1 || ![string match *clkinv* [[[lindex $loads 0] getMaster] getName]]} {
    fail "[$mux getName] drives [llength $loads] cells, not one root inverter"
  }
  return [lindex $loads 0]
}

# BALANCE PADS
# Delay cells and the delay in ns that each adds between a gate's tap and its
# GCLK at ss_100C_1v60 with the 5% late derate: the cell's own delay at the
# tap's sharp slew, as the clock stage measured it (0.20, 0.36 and 0.52 ns
# for the three smaller cells), less what its sharper output saves in the gate.
set pad_delays {
  sky130_fd_sc_hd__clkdlybuf4s50_2 0.92
  sky130_fd_sc_hd__clkdlybuf4s25_2 0.50
  sky130_fd_sc_hd__clkdlybuf4s18_2 0.34
  sky130_fd_sc_hd__clkbuf_2        0.19
}

# The largest set of up to two pads that fills a gap without passing it by
# more than 0.03 ns and fits the headroom, or none. The tap trims take what
# is left, so that pads never set a new latest gate.
proc best_pads {gap headroom} {
  set best {}
  set best_delay 0.0
  dict for {first first_delay} $::pad_delays {
    set choices [list [list [list $first] $first_delay]]
    dict for {second second_delay} $::pad_delays {
      lappend choices [list [list $first $second] [expr {$first_delay + $second_delay}]]
    }
    foreach choice $choices {
      lassign $choice masters delay
      if {$delay > $gap + 0.03 || $delay <= $best_delay || ![pads_fit $masters $headroom]} {
        continue
      }
      set best $masters
      set best_delay $delay
    }
  }
  return $best
}

proc pad_delay {master} {
  return [dict get $::pad_delays $master]
}

proc is_cfg_gate {gate} {
  return [string match u_clocks.u_cfg_gate.u_cell* [$gate getName]]
}

# Gate arrival, latest sink and middle of the sink arrivals of each gate, in
# ns at the slow corner, from a dict of gates and their sink pin names.
proc gate_figures {gate_sink_pins} {
  set figures [dict create]
  dict for {gate sinks} $gate_sink_pins {
    set clock [expr {[is_cfg_gate $gate] ? "cfg_clk" : "core_clk"}]
    set arrival [clock_arrival [$gate getName]/CLK slow]
    set arrivals {}
    foreach pin $sinks {
      set value [clock_arrival $pin slow $clock]
      if {$value ne ""} {
        lappend arrivals $value
      }
    }
    if {$arrival eq "" || [llength $arrivals] == 0} {
      fail "no clock arrival at or below [$gate getName]"
    }
    set latest [tcl::mathfunc::max {*}$arrivals]
    set middle [expr {([tcl::mathfunc::min {*}$arrivals] + $latest) / 2.0}]
    dict set figures $gate [list $arrival $latest $middle]
  }
  return $figures
}

# TAP TRIMS
# A gate's tap may be swapped for a slower cell of no greater width, which
# delays the gate by less than the smallest pad. Extra delay in ns over the
# clkinv_2 at ss with the 5% late derate, at the 0.7 ns of slew that the far
# heads give. Nearer heads give sharper edges and the trims less, which errs
# on the early side.
set tap_trims {
  sky130_fd_sc_hd__clkinv_2   0.00
  sky130_fd_sc_hd__clkinv_1   0.03
  sky130_fd_sc_hd__inv_1      0.08
  sky130_fd_sc_hd__clkinvlp_2 0.19
}

# Sets a gate's tap to the trim nearest its gap within the headroom, both
# counted from the tap as it stands. Returns the tap if it changed.
proc trim_tap {gate gap headroom} {
  if {[info exists ::tap_trims_held] && $::tap_trims_held} {
    return ""
  }
  set tap [[ord::get_db_block] findInst "[$gate getName]_tap"]
  if {$tap eq "NULL"} {
    fail "gate [$gate getName] has no tap"
  }
  set current [[$tap getMaster] getName]
  if {![dict exists $::tap_trims $current]} {
    fail "tap [$tap getName] is a $current"
  }
  set base [dict get $::tap_trims $current]
  set best $current
  set best_error [expr {abs($gap)}]
  dict for {master extra} $::tap_trims {
    set step [expr {$extra - $base}]
    if {$step > $headroom} {
      continue
    }
    set error [expr {abs($gap - $step)}]
    if {$error < $best_error - 0.005} {
      set best $master
      set best_error $error
    }
  }
  if {$best eq $current} {
    return ""
  }
  set held [$tap isDoNotTouch]
  $tap setDoNotTouch 0
  $tap swapMaster [[ord::get_db] findMaster $best]
  $tap setDoNotTouch $held
  return $tap
}

# Pads of a gate: those between its tap and CLK, or between GCLK and its
# local drivers, in the order a signal meets them.
proc gate_pads {gate side} {
  set pads {}
  if {$side eq "ahead"} {
    set iterm [$gate findITerm CLK]
    while {1} {
      set driver [net_driver [$iterm getNet]]
      if {$driver eq "" || ![is_pad $driver]} {
        break
      }
      set pads [linsert $pads 0 $driver]
      set iterm [$driver findITerm A]
    }
  } else {
    set net [[$gate findITerm GCLK] getNet]
    while {1} {
      set next ""
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_pad [$iterm getInst]]} {
          set next [$iterm getInst]
        }
      }
      if {$next eq ""} {
        break
      }
      lappend pads $next
      set net [[output_iterm $next] getNet]
    }
  }
  return $pads
}

proc is_pad {inst} {
  return [regexp {_(pad|local|eco_pad|eco_local)\d+(_\d+)?$} [$inst getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc pad_delay_now {pad clock} {
  set in [clock_arrival [$pad getName]/A slow $clock]
  set out [clock_arrival [$pad getName]/X slow $clock]
  if {$in eq "" || $out eq ""} {
    fail "no clock arrival through pad [$pad getName]"
  }
  return [expr {$out - $in}]
}

# Takes a pad out: its loads move to its input net. Returns the nets to route again.
proc remove_pad {pad} {
  set input_net [[$pad findITerm A] getNet]
  set output_net [[output_iterm $pad] getNet]
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set held [$input_net isDoNotTouch]
  $input_net setDoNotTouch 0
  $output_net setDoNotTouch 0
  $pad setDoNotTouch 0
  foreach iterm $loads {
    set inst [$iterm getInst]
    set inst_held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $input_net
    $inst setDoNotTouch $inst_held
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output_net
  $input_net setDoNotTouch $held
  return [list $input_net]
}

# Brings a gate's sinks down by about the given ns: its pads go first, the
# latest-added first and those after GCLK before those ahead of CLK, and then
# its tap goes back toward a clkinv_2. Returns the nets whose pins changed.
proc lower_gate {gate over report} {
  set touched {}
  set name [$gate getName]
  set clock [expr {[is_cfg_gate $gate] ? "cfg_clk" : "core_clk"}]
  foreach side {after ahead} {
    foreach pad [lreverse [gate_pads $gate $side]] {
      if {$over <= 0.0} {
        return $touched
      }
      set delay [pad_delay_now $pad [expr {$side eq "after" ? $clock : "core_clk"}]]
      puts $report "  $name: [[$pad getMaster] getName] [$pad getName] taken out ($over ns over)"
      lappend touched {*}[remove_pad $pad]
      set over [expr {$over - $delay}]
    }
  }
  if {$over > 0.0} {
    set tap [trim_tap $gate [expr {-$over}] 0.0]
    if {$tap ne ""} {
      lappend touched [[$tap findITerm A] getNet] [[output_iterm $tap] getNet]
      puts $report "  $name: tap back to [[$tap getMaster] getName] ($over ns over)"
    }
  }
  return $touched
}

# Headroom that a set of pads needs: their delays with 5% more and 0.01 ns
# for the wire that routing adds around them (routed clkbuf_2 pads measured
# 0.20 to 0.23 ns against 0.19). The ECO lowers what still passes.
proc pads_fit {masters headroom} {
  set need 0.0
  foreach master $masters {
    set need [expr {$need + 1.05 * [pad_delay $master] + 0.01}]
  }
  return [expr {$need <= $headroom}]
}

# GATE CLUSTERS
# Radius in um of the L1 ball that holds every point, seen along the two diagonals.
proc least_reach {points} {
  set sums {}
  set differences {}
  foreach point $points {
    lassign $point x y
    lappend sums [expr {$x + $y}]
    lappend differences [expr {$x - $y}]
  }
  set sums [lsort -real $sums]
  set differences [lsort -real $differences]
  return [expr {max([lindex $sums end] - [lindex $sums 0], [lindex $differences end] - [lindex $differences 0]) / 2.0}]
}

# Splits points into the fewest clusters (k-medians in L1) that each fit a
# ball of the given radius; seeds are spread by farthest point from the pin.
# Clusters under the smallest size are merged into their neighbours, which
# may then reach up to 200 um further.
proc cluster_points {points radius pin {most 8} {smallest 1} {merge_allowance 200.0}} {
  if {[least_reach $points] <= $radius} {
    return [list [lsearch -all [lrepeat [llength $points] 0] 0]]
  }
  for {set count 2} {$count <= $most} {incr count} {
    set seeds {}
    set nearest ""
    foreach point $points {
      set distance [manhattan $point $pin]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set seeds [list $point]
      }
    }
    while {[llength $seeds] < $count} {
      set far ""
      foreach point $points {
        set gap ""
        foreach seed $seeds {
          set distance [manhattan $point $seed]
          if {$gap eq "" || $distance < $gap} {
            set gap $distance
          }
        }
        if {$far eq "" || $gap > $far} {
          set far $gap
          set far_point $point
        }
      }
      lappend seeds $far_point
    }
    for {set round 0} {$round < 30} {incr round} {
      set members [lrepeat $count {}]
      set index 0
      foreach point $points {
        set best 0
        set best_distance ""
        for {set k 0} {$k < $count} {incr k} {
          set distance [manhattan $point [lindex $seeds $k]]
          if {$best_distance eq "" || $distance < $best_distance} {
            set best $k
            set best_distance $distance
          }
        }
        lset members $best [concat [lindex $members $best] $index]
        incr index
      }
      set moved 0
      for {set k 0} {$k < $count} {incr k} {
        set xs {}
        set ys {}
        foreach index [lindex $members $k] {
          lappend xs [lindex $points $index 0]
          lappend ys [lindex $points $index 1]
        }
        if {[llength $xs] == 0} {
          continue
        }
        set middle [expr {[llength $xs] / 2}]
        set seed [list [lindex [lsort -real $xs] $middle] [lindex [lsort -real $ys] $middle]]
        if {$seed ne [lindex $seeds $k]} {
          set moved 1
          lset seeds $k $seed
        }
      }
      if {!$moved} {
        break
      }
    }
    set fits 1
    foreach cluster $members {
      set cluster_points [lmap index $cluster {lindex $points $index}]
      if {[llength $cluster] > 0 && [least_reach $cluster_points] > $radius} {
        set fits 0
        break
      }
    }
    if {!$fits} {
      continue
    }
    set members [merge_small_clusters $points $members $smallest $radius]
    foreach cluster $members {
      set cluster_points [lmap index $cluster {lindex $points $index}]
      if {[least_reach $cluster_points] > $radius + $merge_allowance} {
        set fits 0
        break
      }
    }
    if {$fits} {
      return $members
    }
  }
  fail "sinks do not fit $most clusters of radius $radius um"
}

# Clusters under the smallest size join the nearest larger cluster (by its
# median), since a gate for a few far sinks would be early. A small cluster
# that lies beyond the radius of every larger one keeps a gate of its own.
proc merge_small_clusters {points members smallest radius} {
  set kept {}
  set small {}
  foreach cluster $members {
    if {[llength $cluster] >= $smallest} {
      lappend kept $cluster
    } elseif {[llength $cluster] > 0} {
      lappend small $cluster
    }
  }
  if {[llength $kept] == 0} {
    return [list [concat {*}$members]]
  }
  set medians {}
  foreach cluster $kept {
    set xs [lsort -real [lmap index $cluster {lindex $points $index 0}]]
    set ys [lsort -real [lmap index $cluster {lindex $points $index 1}]]
    set middle [expr {[llength $cluster] / 2}]
    lappend medians [list [lindex $xs $middle] [lindex $ys $middle]]
  }
  set alone {}
  foreach cluster $small {
    set best 0
    set best_distance ""
    for {set k 0} {$k < [llength $kept]} {incr k} {
      set distance 0.0
      foreach index $cluster {
        set distance [expr {max($distance, [manhattan [lindex $points $index] [lindex $medians $k]])}]
      }
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $k
        set best_distance $distance
      }
    }
    if {$best_distance <= $radius} {
      lset kept $best [concat [lindex $kept $best] $cluster]
    } else {
      lappend alone $cluster
    }
  }
  return [concat $kept $alone]
}

# The point nearest the pin, clear of macros and the channel blockages by the
# margin, from which every
# sink lies within the radius (L1). Candidates lie on a grid of the given step
# over the box that the radius allows.
proc gate_position {points radius pin margin {step 10.0} {with_blockages 1}} {
  set sums {}
  set differences {}
  set xs {}
  set ys {}
  foreach point $points {
    lassign $point x y
    lappend sums [expr {$x + $y}]
    lappend differences [expr {$x - $y}]
    lappend xs $x
    lappend ys $y
  }
  set u_low [expr {[tcl::mathfunc::max {*}$sums] - $radius}]
  set u_high [expr {[tcl::mathfunc::min {*}$sums] + $radius}]
  set v_low [expr {[tcl::mathfunc::max {*}$differences] - $radius}]
  set v_high [expr {[tcl::mathfunc::min {*}$differences] + $radius}]
  set macros {}
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  if {$with_blockages} {
    foreach blockage [[ord::get_db_block] getBlockages] {
      lappend boxes [$blockage getBBox]
    }
  }
  foreach box $boxes {
    lappend macros [list [expr {[to_um [$box xMin]] - $margin}] [expr {[to_um [$box yMin]] - $margin}] \
      [expr {[to_um [$box xMax]] + $margin}] [expr {[to_um [$box yMax]] + $margin}]]
  }
  set core [[ord::get_db_block] getCoreArea]
  set x_low [expr {max([tcl::mathfunc::min {*}$xs] - $radius, [to_um [$core xMin]] + $margin)}]
  set x_high [expr {min([tcl::mathfunc::max {*}$xs] + $radius, [to_um [$core xMax]] - $margin)}]
  set y_low [expr {max([tcl::mathfunc::min {*}$ys] - $radius, [to_um [$core yMin]] + $margin)}]
  set y_high [expr {min([tcl::mathfunc::max {*}$ys] + $radius, [to_um [$core yMax]] - $margin)}]
  set best ""
  for {set x $x_low} {$x <= $x_high} {set x [expr {$x + $step}]} {
    for {set y $y_low} {$y <= $y_high} {set y [expr {$y + $step}]} {
      set u [expr {$x + $y}]
      set v [expr {$x - $y}]
      if {$u < $u_low || $u > $u_high || $v < $v_low || $v > $v_high} {
        continue
      }
      set clear 1
      foreach box $macros {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          set clear 0
          break
        }
      }
      if {!$clear} {
        continue
      }
      set distance [manhattan [list $x $y] $pin]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $x $y]
        set best_distance $distance
      }
    }
  }
  if {$best eq "" && $with_blockages} {
    return [gate_position $points $radius $pin $margin $step 0]
  }
  if {$best eq ""} {
    fail "no place clear of macros reaches all [llength $points] sinks within $radius um"
  }
  return $best
}

# Moves a point out of any macro (and its halo) across the nearest edge.
proc clear_of_macros {point margin} {
  lassign $point x y
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[to_um [$box xMin]] - $margin}]
    set y0 [expr {[to_um [$box yMin]] - $margin}]
    set x1 [expr {[to_um [$box xMax]] + $margin}]
    set y1 [expr {[to_um [$box yMax]] + $margin}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -real -index 0 $moves] 0] gap x y
    }
  }
  return [list $x $y]
}

# A copy of a clock gate on the same CLK, GATE and SCE nets, which takes over
# the given sinks on a net of its own.
proc clone_gate {gate suffix sinks} {
  set block [ord::get_db_block]
  set name "[$gate getName]_$suffix"
  set clone [odb::dbInst_create $block [$gate getMaster] $name]
  foreach pin {CLK GATE SCE} {
    [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set net [odb::dbNet_create $block "${name}_gclk"]
  $net setSigType CLOCK
  [$clone findITerm GCLK] connect $net
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  return $clone
}

# CLOCK CELLS
proc add_clock_cell {master name input_net output_net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input_net
  [output_iterm $inst] connect $output_net
  lassign [clear_of_macros [list $x $y] 4.0] x y
  place_fixed_near $inst $x $y
  return $inst
}

proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Puts a cell in front of the given pins: they move to a new net that the cell
# drives from the pins' old net.
proc insert_clock_cell {master name iterms x y} {
  set old [[lindex $iterms 0] getNet]
  set net [new_clock_net "${name}_out"]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  return [add_clock_cell $master $name $old $net $x $y]
}

# TIMES
# Late clock arrival of the rising edge at a pin, in ns, or "" if none.
proc clock_arrival {pin corner {clock core_clk}} {
  tee -quiet -variable ::arrival_text [list report_arrival -scene $corner -digits 6 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $::arrival_text -> early late]} {
    return $late
  }
  return ""
}

# Nets of the scan_en tree that carry it uninverted, with their drivers'
# positions. The tree holds inverters as well as buffers.
proc scan_enable_nets {port} {
  set found {}
  set nets [list [list [[[ord::get_db_block] findBTerm $port] getNet] 0]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets entry]
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[regexp {__(buf|clkbuf|bufbuf)_} $master]} {
        set next $inverted
      } elseif {[regexp {__(inv|clkinv)_} $master]} {
        set next [expr {!$inverted}]
      } else {
        continue
      }
      set output [[output_iterm $inst] getNet]
      if {!$next} {
        lappend found [list $output [inst_xy $inst]]
      }
      lappend nets [list $output $next]
    }
  }
  return $found
}

# SCAN ENABLE TREE
# Every SCE pin must hang below the scan_en port through buffers and inverters
# only, with no net in that tree above the fanout limit.
proc check_scan_enable_tree {port max_fanout} {
  set block [ord::get_db_block]
  set expected 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCE] ne "NULL" && ![is_spare $inst]} {
      incr expected
    }
  }
  set reached 0
  set widest 0
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {__(buf|clkbuf|bufinv|inv|clkinv)_} $master]} {
        lappend nets [[output_iterm $inst] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "SCE"} {
        incr reached
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  puts "scan enable tree: $reached of $expected SCE pins, widest net $widest loads"
  if {$reached != $expected} {
    fail "[expr {$expected - $reached}] SCE pins are not in the $port buffer tree"
  }
  if {$widest > $max_fanout} {
    fail "a net of the $port tree has $widest loads, over $max_fanout"
  }
}

# ROUTED DESIGN FOR REPORTS
# One corner's views, the routed DEF and its extracted parasitics, with the
# constraints as sign-off reads them behind a built tree.
proc read_routed_design {def_file spef_file corner} {
  if {![dict exists $::corner_libs $corner]} {
    fail "unknown corner $corner"
  }
  foreach lef [concat [list $::tech_lef $::cell_lef] $::macro_lefs] {
    require_file $lef
    read_lef $lef
  }
  foreach lib [dict get $::corner_libs $corner] {
    require_file $lib
    read_liberty $lib
  }
  require_file $def_file
  read_def $def_file
  if {[llength [[ord::get_db_block] getInsts]] == 0} {
    fail "$def_file holds no placed design"
  }
  require_file $spef_file
  read_spef $spef_file
  set ::clock_tree_built 1
  require_file $::sdc_file
  read_sdc $::sdc_file
  set_propagated_clock [all_clocks]
}

proc require_file {file} {
  if {![file isfile $file]} {
    fail "cannot read $file"
  }
}

proc late_arrival {name} {
  set object [get_pins -quiet $name]
  if {$object ne ""} {
    set value [get_property $object arrival_max_rise]
  } elseif {[get_ports -quiet $name] ne ""} {
    # Ports have no arrival property, so the rising-edge arrivals are read from the report.
    tee -quiet -variable ::arrival_text [list report_arrival -digits 6 $name]
    set value ""
    foreach {all early late} [regexp -all -inline {\^\) r ([-0-9.]+):([-0-9.]+)} $::arrival_text] {
      if {$value eq "" || $late > $value} {
        set value $late
      }
    }
  } else {
    fail "no pin or port $name"
  }
  if {![string is double -strict $value]} {
    fail "no clock arrives at $name"
  }
  return $value
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# CLUSTERS BY BISECTION
# Splits points into groups of at most the given size that each fit an L1
# ball of the given radius. A group that is too large is cut into slabs of
# equal count across its wider side, and each slab is split again. Returns
# lists of indices.
proc split_points {points most radius} {
  set all {}
  for {set i 0} {$i < [llength $points]} {incr i} {
    lappend all $i
  }
  set done {}
  set open [list $all]
  while {[llength $open] > 0} {
    set open [lassign $open members]
    set subset [lmap i $members {lindex $points $i}]
    set count [llength $members]
    if {$count <= 1 || ($count <= $most && [least_reach $subset] <= $radius)} {
      lappend done $members
      continue
    }
    set xs [lmap point $subset {lindex $point 0}]
    set ys [lmap point $subset {lindex $point 1}]
    set x_spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set y_spread [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$x_spread >= $y_spread ? 0 : 1}]
    set parts [expr {max(2, int(ceil($count / double($most))))}]
    if {$parts > 4} {
      set parts 4
    }
    set sorted [lsort -real -index 1 [lmap i $members {list $i [lindex $points $i $axis]}]]
    for {set part 0} {$part < $parts} {incr part} {
      set first [expr {$part * $count / $parts}]
      set last [expr {($part + 1) * $count / $parts - 1}]
      lappend open [lmap entry [lrange $sorted $first $last] {lindex $entry 0}]
    }
  }
  return $done
}

# GROUPS AROUND A ROOT
# Groups of at most the given size within an L1 ball of the given radius,
# built from the point farthest from the root inward, each taking its
# nearest free points. A group left under half the size joins the nearest
# group that it fits within half a radius more. Returns lists of indices.
proc group_points {points most radius root} {
  set free {}
  for {set i 0} {$i < [llength $points]} {incr i} {
    lappend free [list $i [manhattan [lindex $points $i] $root]]
  }
  set groups {}
  while {[llength $free] > 0} {
    set free [lsort -real -decreasing -index 1 $free]
    set seed [lindex $free 0 0]
    set near [lsort -real -index 1 [lmap entry $free {list [lindex $entry 0] [manhattan [lindex $points [lindex $entry 0]] [lindex $points $seed]]}]]
    set members {}
    foreach entry $near {
      lassign $entry index distance
      if {[llength $members] >= $most || $distance > 2.0 * $radius} {
        break
      }
      set trial [concat $members $index]
      if {[least_reach [lmap i $trial {lindex $points $i}]] <= $radius} {
        set members $trial
      }
    }
    lappend groups $members
    set rest {}
    foreach entry $free {
      if {[lindex $entry 0] ni $members} {
        lappend rest $entry
      }
    }
    set free $rest
  }
  set kept {}
  set small {}
  foreach group $groups {
    if {[llength $group] * 2 < $most} {
      lappend small $group
    } else {
      lappend kept $group
    }
  }
  foreach group $small {
    set best ""
    set best_reach ""
    for {set k 0} {$k < [llength $kept]} {incr k} {
      set trial [concat [lindex $kept $k] $group]
      if {[llength $trial] > $most + 2} {
        continue
      }
      set reach [least_reach [lmap i $trial {lindex $points $i}]]
      if {$reach <= 1.5 * $radius && ($best_reach eq "" || $reach < $best_reach)} {
        set best $k
        set best_reach $reach
      }
    }
    if {$best eq ""} {
      lappend kept $group
    } else {
      lset kept $best [concat [lindex $kept $best] $group]
    }
  }
  return $kept
}

proc median_point {points} {
  set middle [expr {[llength $points] / 2}]
  set xs [lsort -real [lmap point $points {lindex $point 0}]]
  set ys [lsort -real [lmap point $points {lindex $point 1}]]
  return [list [lindex $xs $middle] [lindex $ys $middle]]
}

# Macro boxes with a margin, read once.
proc macro_keepouts {margin} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[to_um [$box xMin]] - $margin}] [expr {[to_um [$box yMin]] - $margin}] \
        [expr {[to_um [$box xMax]] + $margin}] [expr {[to_um [$box yMax]] + $margin}]]
    }
  }
  return $boxes
}

# Moves a point out of every keep-out box across the nearest edge and into the core.
proc clear_point {point boxes} {
  lassign $point x y
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -real -index 0 $moves] 0] gap x y
    }
  }
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max($x, [to_um [$core xMin]] + 5.0), [to_um [$core xMax]] - 15.0)}]
  set y [expr {min(max($y, [to_um [$core yMin]] + 5.0), [to_um [$core yMax]] - 5.0)}]
  return [list $x $y]
}

# Puts a cell at a point for the legalizer to settle. The legalizer keeps
# cells of no group out of the unit regions, so a cell within 20 um of a
# region joins its group.
proc place_at {inst point} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $point x y
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set nearest 20.0
  foreach region [$block getRegions] {
    set group [$block findGroup [$region getName]]
    if {$group eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      set gap [expr {max(0.0, [to_um [$box xMin]] - $x, $x - [to_um [$box xMax]]) \
        + max(0.0, [to_um [$box yMin]] - $y, $y - [to_um [$box yMax]])}]
      if {$gap <= $nearest} {
        set nearest $gap
        set home $group
      }
    }
  }
  if {[$inst getGroup] ne "NULL"} {
    [$inst getGroup] removeInst $inst
  }
  if {[info exists home]} {
    $home addInst $inst
  }
}

# A clock cell between two nets, placed at a point for the legalizer.
proc new_clock_cell {master name input_net output_net point} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input_net
  [output_iterm $inst] connect $output_net
  place_at $inst $point
  return $inst
}

# SCAN CLOCK BRANCH
# In shift, scan_clk reaches the link root mux at the west edge from its pin
# at the north-east corner. Repair buffers that branch as a data net, since
# scan_clk is no clock in the functional mode, and its chain of small
# inverters made the link tree 1.5 ns later than the core tree in shift. The
# branch is rebuilt as clkbuf_16 repeaters at most 1 mm apart from the
# scan_clk port buffer, and the old chain is removed.
proc rebuild_scan_clock_branch {mux keepouts} {
  set block [ord::get_db_block]
  set target [$mux findITerm A1]
  set port_net [[$block findBTerm scan_clk] getNet]
  set source $port_net
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
      set source [[output_iterm [$iterm getInst]] getNet]
    }
  }
  set old [$target getNet]
  if {$old eq "NULL"} {
    fail "[$mux getName]/A1 is not connected"
  }
  $old setDoNotTouch 0
  $target disconnect
  set start [port_xy scan_clk]
  foreach iterm [$source getITerms] {
    if {[$iterm isOutputSignal]} {
      set start [inst_xy [$iterm getInst]]
    }
  }
  set end [iterm_xy $target]
  set length [manhattan $start $end]
  set stages [expr {max(1, int(ceil($length / 1000.0)))}]
  set net $source
  set cells {}
  for {set k 0} {$k < $stages} {incr k} {
    set run [expr {$length * $k / $stages}]
    lassign $start x y
    set dx [expr {abs([lindex $end 0] - $x)}]
    if {$run <= $dx} {
      set x [expr {$x + ([lindex $end 0] < $x ? -$run : $run)}]
    } else {
      set x [lindex $end 0]
      set rest [expr {$run - $dx}]
      set y [expr {$y + ([lindex $end 1] < $y ? -$rest : $rest)}]
    }
    set out [new_clock_net scan_clock_branch${k}_out]
    lappend cells [new_clock_cell sky130_fd_sc_hd__clkbuf_16 scan_clock_branch$k $net $out [clear_point [list $x $y] $keepouts]]
    set net $out
  }
  # In shift the link flops launch into the core flops at the ingress
  # crossing, so the branch ends in a delay cell that brings the link tree
  # near the core tree's arrival instead of 1.5 ns ahead of it.
  set out [new_clock_net scan_clock_delay_out]
  lappend cells [new_clock_cell sky130_fd_sc_hd__clkdlybuf4s50_2 scan_clock_delay $net $out [clear_point $end $keepouts]]
  $target connect $out

  # The old branch now drives nothing and goes, cell by cell from its end.
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![is_repeater $inst] || [$inst isDoNotTouch]} {
        continue
      }
      set output [output_iterm $inst]
      set out_net [$output getNet]
      if {$out_net ne "NULL" && [llength [$out_net getITerms]] == 1 && [llength [$out_net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out_net
        incr removed
        set again 1
      }
    }
  }
  puts "scan clock branch: [llength $cells] cells over [format %.0f $length] um, $removed old cells removed"
  return $cells
}
